// ----------------------------------------------------------------------------
// bgc_lane_model.svh  Reference mixture update for unit benches
// ----------------------------------------------------------------------------

// Settings of the update lane, with alpha, rho and the new variance already
// reduced by the register field rules.
typedef struct {
  int alpha;
  int rho;
  int match_factor;
  int new_variance;
  int new_weight;
  int background_weight;
  int min_variance;
} lane_settings_t;

function automatic int floor_shift(input int value, input int shift);
  return value >>> shift;
endfunction

// One pixel of the specification's update: returns the code (bits 2:0) and
// the new 120-bit state word.
function automatic void lane_update(input lane_settings_t settings, input bit has_state, input logic [119:0] state,
                                    input int pixel, output logic [119:0] new_state, output logic [2:0] code);
  int level;
  int weight [3];
  int mean [3];
  int variance [3];
  int distance [3];
  int matched;
  int order [3];
  int position;
  bit foreground;

  level = 16 * pixel;
  if (!has_state) begin
    new_state = '0;
    new_state[39:0] = {16'(settings.new_weight), 12'(level), 12'(settings.new_variance)};
    code = 3'b110;
    return;
  end

  for (int i = 0; i < 3; i++) begin
    weight[i]   = int'(state[40*i+24 +: 16]);
    mean[i]     = int'(state[40*i+12 +: 12]);
    variance[i] = int'(state[40*i +: 12]);
    distance[i] = (level > mean[i]) ? level - mean[i] : mean[i] - level;
  end

  matched = -1;
  for (int i = 0; i < 3; i++) begin
    longint square;
    longint limit;
    square = longint'(distance[i]) * distance[i];
    limit  = longint'(variance[i]) * settings.match_factor * 64;
    if ((matched < 0) && (weight[i] != 0) && (square <= limit)) begin
      matched = i;
    end
  end

  for (int i = 0; i < 3; i++) begin
    if (i == matched) begin
      int square_scaled;
      int updated;
      square_scaled = (distance[i] * distance[i]) >> 8;
      if (square_scaled > 4095) begin
        square_scaled = 4095;
      end
      weight[i] = weight[i] + ((65535 - weight[i]) >> settings.alpha);
      mean[i]   = mean[i] + floor_shift(level - mean[i], settings.rho);
      updated   = variance[i] + floor_shift(square_scaled - variance[i], settings.rho);
      if (updated < settings.min_variance) begin
        updated = settings.min_variance;
      end
      if (updated > 4095) begin
        updated = 4095;
      end
      variance[i] = updated;
    end else begin
      weight[i] = weight[i] - (weight[i] >> settings.alpha);
    end
  end
  if (matched < 0) begin
    weight[2]   = settings.new_weight;
    mean[2]     = level;
    variance[2] = settings.new_variance;
  end

  // stable sort, largest weight first
  order = '{0, 1, 2};
  for (int pass = 0; pass < 2; pass++) begin
    for (int i = 0; i < 2; i++) begin
      if (weight[order[i+1]] > weight[order[i]]) begin
        int swap;
        swap         = order[i];
        order[i]     = order[i+1];
        order[i+1]   = swap;
      end
    end
  end

  new_state = '0;
  position  = 3;
  for (int j = 0; j < 3; j++) begin
    new_state[40*j +: 40] = {16'(weight[order[j]]), 12'(mean[order[j]]), 12'(variance[order[j]])};
    if (order[j] == matched) begin
      position = j;
    end
  end
  foreground = (matched < 0) || (weight[matched] < settings.background_weight);
  code = {2'(position), foreground};
endfunction
