.. ----------------------------------------------------------------------------
.. interface.rst  Port, register and behaviour specification
.. ----------------------------------------------------------------------------

=======================================
Halloysite-BGC Interface Specification
=======================================

1. Overview
===========

Halloysite-BGC (``bgc``) marks every luma pixel of a moving-camera video
stream as background or foreground. It keeps a three-mode mixture model for
each pixel in external memory and registers that model to the scene with a
similarity transform (pan, tilt, zoom, roll), which is fitted from block
motion vectors of the previous frame pair.

Pixels enter on a 32-bit AXI4-Stream input, four pixels a beat, and leave as
four 8-bit codes a beat on a 32-bit AXI4-Stream output. Per-pixel state and
luma frames are kept in external memory behind a 256-bit AXI4 master on the
NoC clock. Configuration arrives as tagged packets on the input stream.

This document gives everything that is visible at the ports: the port list,
the register map, the stream rules, the memory layout, the arithmetic of
every unit to the bit, and the behaviour at reset and on errors. A bit-exact
reference model follows it.

2. Ports
========

The ports are grouped by interface, and each group sits on one edge of the
die, as listed in the table below.

===================  =====  =========  ========  =============================================
Port                 Dir    Width      Clock     Description
===================  =====  =========  ========  =============================================
``clk_core``         in     1                    Core clock, 1.1 GHz
``clk_noc``          in     1                    NoC clock, 800 MHz, asynchronous to the core
``rst_core_n``       in     1          async     Core domain reset, active low
``rst_noc_n``        in     1          async     NoC domain reset, active low
``scan_en``          in     1                    Scan shift enable
``test_mode``        in     1                    Test mode (bypasses reset synchronizers)
``scan_in``          in     16                   Scan chain inputs
``scan_out``         out    16                   Scan chain outputs
``s_axis_tdata``     in     32         core      Four pixels, pixel k in bits 8k+7:8k
``s_axis_tvalid``    in     1          core      Input beat valid
``s_axis_tready``    out    1          core      Input beat accepted
``s_axis_tlast``     in     1          core      End of line or end of packet
``s_axis_tuser``     in     2          core      Bit 0 start of frame, bit 1 configuration
``m_axis_tdata``     out    32         core      Four codes, code k in bits 8k+7:8k
``m_axis_tvalid``    out    1          core      Output beat valid
``m_axis_tlast``     out    1          core      End of line
``m_axis_tuser``     out    3          core      Start of frame, model fallback, memory error
``m_axi_aw*``        out    40, 8      NoC       Write address: ``awaddr``, ``awlen``, ``awvalid``
``m_axi_awready``    in     1          NoC       Write address ready
``m_axi_w*``         out    256, 32    NoC       Write data: ``wdata``, ``wstrb``, ``wlast``, ``wvalid``
``m_axi_wready``     in     1          NoC       Write data ready
``m_axi_b*``         in     2, 1       NoC       Write response: ``bresp``, ``bvalid``
``m_axi_bready``     out    1          NoC       Write response ready
``m_axi_ar*``        out    40, 8      NoC       Read address: ``araddr``, ``arlen``, ``arvalid``
``m_axi_arready``    in     1          NoC       Read address ready
``m_axi_r*``         in     256, 2, 1  NoC       Read data: ``rdata``, ``rresp``, ``rlast``, ``rvalid``
``m_axi_rready``     out    1          NoC       Read data ready
===================  =====  =========  ========  =============================================

The AXI signals that are not brought out take the protocol's defaults: INCR
bursts of 32-byte beats (size 5), ID 0 for reads and writes, no lock, cache
or protection attributes. Address bits 4:0 are always zero, and ``awlen`` and
``arlen`` never exceed 7, so their upper bits are constant zero. ``wstrb`` is
all ones except while a core reset drains write bursts (section 7.2).
``scan_out`` carries the scan chains, which are stitched after synthesis; in
functional mode it has no meaning.

3. Input stream
===============

3.1 Beats
---------

An input beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A beat with ``tuser[1]`` set is a
configuration beat, whatever its ``tuser[0]``, and any other beat is a pixel
beat.

Pixel beat j of a frame carries pixels 4j to 4j+3 in raster order, pixel k of
the beat in ``tdata[8k+7:8k]``. The first pixel beat of a frame has
``tuser[0]`` set. ``tlast`` is sent by the source at the end of each line and
is not used by the block, because pixel positions are counted from the
frame's width.

Pixel beats must be accepted at least four core cycles apart (for example
cycles 10 and 14). Configuration beats need no spacing. The input buffer
holds two beats; a source that keeps the spacing never finds it full.

3.2 Backpressure
----------------

``s_axis_tready`` is low only in these cases:

* while ``rst_core_n`` is asserted, from at most 20 core cycles after
  ``rst_noc_n`` is asserted, and after the later reset release until both
  halves of the memory crossing have left reset, for at most the recovery
  time of section 7.3;
* while the state of the next pixel to be processed has not arrived from
  memory;
* while the two-beat input buffer is full, which only a source that breaks
  the spacing, or a NoC slower than the service of section 9, can cause;
* while the write-back path is full, which only a NoC slower than the
  service of section 9 can cause.

3.3 Frames
----------

A frame starts with a pixel beat that has ``tuser[0]`` set, and holds exactly
W x H pixels, where W and H are the frame size in force for that frame
(section 5). Pixel beats after the last pixel of a frame and before the next
start of frame are discarded, and so are pixel beats after a reset before the
first start of frame. A start of frame that arrives before the
previous frame's last pixel aborts the previous frame (section 6.6).

The time from the acceptance of a frame's last pixel beat to the acceptance
of the next frame's first pixel beat is the vertical blanking. It must be at
least 16 x MATCH_BUDGET + 36,422 core cycles, the matcher's budget followed by
the fitter's bound (sections 6.4 and 6.5). With the reset value of
MATCH_BUDGET this is 84,422 core cycles, so the minimum vertical blanking of
100,000 core cycles leaves 15,578 cycles of margin.

4. Output stream
================

The output stream has no ``tready``: the sink accepts every beat. Output beat
j of a frame carries the codes of pixels 4j to 4j+3 in the same positions as
the input. ``tlast`` is set on the last beat of each line (beat W/4 - 1 of the
line). ``tuser`` has the meanings given in the table below.

==========  ================================================================
Bit         Meaning
==========  ================================================================
tuser[0]    Start of frame: set on the first beat of each frame
tuser[1]    Model fallback: set on every beat of a frame that is not warped
            by a model fitted in the previous frame (section 6.6)
tuser[2]    Memory error: set on every beat output after an AXI error
            response reached the core domain, until the end of that frame
==========  ================================================================

Each 8-bit code has the fields given below.

=======  ===================================================================
Bits     Meaning
=======  ===================================================================
0        Foreground
2:1      Matched mode, 0 to 2 after ordering, or 3 where no mode matched
7:3      Zero
=======  ===================================================================

The latency from the acceptance of a pixel beat to the output beat that
carries its codes is at most 18 core cycles, where ``s_axis_tready`` stays
high from the acceptance of the beat to its output beat.

5. Configuration
================

5.1 Packets
-----------

A configuration packet is one or more configuration beats, the last with
``tlast`` set. Each beat writes one register: ``tdata[31:24]`` is the register
address and ``tdata[23:0]`` the value. A beat with an unknown address is
accepted and ignored. Packets may arrive at any time, also inside a frame and
between pixel beats of it. Every register takes effect at the next start of
frame, so a frame always uses one set of values. Where several writes to one
register arrive before a start of frame, the last one counts.

5.2 Registers
-------------

The registers are listed below with their reset values, which apply after a
core reset.

=======  ===============  ==========  =====================================================
Addr     Name             Reset       Fields
=======  ===============  ==========  =====================================================
0x01     FRAME_SIZE       0x870F00    [11:0] width W, [23:12] height H
0x02     MEM_BASE         0x000       [11:0] address bits 39:28 of the memory region
0x03     GRID_ORIGIN      0x0101      [7:0] x0, [15:8] y0, both in units of 16 pixels
0x04     GRID_SIZE        0x083E10    [4:0] columns C, [9:5] rows R, [15:10] column step,
                                      [21:16] row step, steps in units of 16 pixels
0x05     FIT_CONTROL      0x100840    [7:0] hypotheses, [16:8] minimum inliers,
                                      [21:17] inlier threshold in quarter pixels
0x06     FIT_SEED         0x00ACE1    [15:0] LFSR seed
0x07     MATCH_BUDGET     0x000BB8    [15:0] matcher time after the last pixel, in units of
                                      16 core cycles
0x08     LANE_SHIFT       0x402445    [3:0] weight shift alpha, [7:4] mean and variance
                                      shift rho, [15:8] match factor K, [23:16] new-mode
                                      variance V0
0x09     LANE_WEIGHT      0x000800    [15:0] new-mode weight W0
0x0A     LANE_BACKGROUND  0x044000    [15:0] background weight WB, [23:16] minimum
                                      variance VMIN
0x0B     CONTROL          0x000000    [0] model restart at the next start of frame
=======  ===============  ==========  =====================================================

The reset values give a 3840 x 2160 frame, a grid of 16 x 16 blocks with its
first block at (16, 16) and steps of 240 and 128 pixels, 64 hypotheses, at
least 8 inliers, a threshold of 2 pixels, and a matcher budget of 48,000
cycles.

Field rules:

* W is a multiple of 32 from 32 to 3840, and H a multiple of 16 from 16 to
  2160. Other values are not supported.
* C and R above 16 are taken as 16, and a column or row step of 0 as 1.
* MEM_BASE is at most 0xFFD, so that every buffer lies below 2^40.
* Hypotheses 0 is taken as 1, and values above 128 as 128. A seed of 0 is
  taken as 0xACE1. Alpha and rho of 0 are taken as 1.
* CONTROL bit 0 clears itself at the start of frame that applies it.

6. Processing
=============

6.1 Frame sequence and memory layout
------------------------------------

Frames are counted from 0 after each core reset, every start of frame
counting. Frame f uses buffer set p = f mod 2 for its own luma and state, and
reads the state and luma of set 1 - p, which frame f - 1 wrote. With BASE =
MEM_BASE << 28, the buffers lie as follows.

============  ================================================  =========
Buffer        Address of pixel (x, y)                            Bytes
============  ================================================  =========
State, set p  BASE + p x 0x1000_0000 + (y x W + x) x 16          16
Luma, set p   BASE + 0x2000_0000 + p x 0x0100_0000 + y x W + x    1
============  ================================================  =========

Memory is little endian: byte b of a 32-byte beat is ``data[8b+7:8b]``. A
state word is 128 bits at bytes 0 to 15 of its address. State is read and
written in bursts of 8 beats (16 pixels, one segment aligned to 16 pixels),
and luma is written one beat (32 pixels) a burst. The order of the bursts is
free and not part of this specification.

6.2 Warp
--------

The model in force for a frame has four parameters: a and b, signed 20-bit
values with 16 fraction bits, and tx and ty, signed 40-bit values with 16
fraction bits. The identity model is a = 65536, b = tx = ty = 0. For output
pixel (x, y) the source position is

.. code-block:: text

   SX = a*x - b*y + tx          sx = (SX + 32768) >> 16
   SY = b*x + a*y + ty          sy = (SY + 32768) >> 16

with exact integer arithmetic and an arithmetic (flooring) shift. The source
lies inside the previous frame if 0 <= sx < W and 0 <= sy < H. Its state is
the state word of (sx, sy) in the previous frame's state buffer.

6.3 Update lane
---------------

A state word holds three modes, mode i in bits 40i+39:40i, and bits 127:120
are zero. A mode holds a weight w (bits 39:24, unsigned), a mean m (bits
23:12, luma in units of 1/16) and a variance v (bits 11:0, luma squared). A
mode with w = 0 is empty. Modes are stored in order of weight, largest first.

For pixel value p, with P = 16p, each mode is processed as below. The
variable names match the register fields.

.. code-block:: text

   D     = |P - m|                                  (12 bits)
   match = (w != 0) and (D*D <= v*K*64)
   sq    = min((D*D) >> 8, 4095)

The matched mode is the first mode in stored order (0, 1, 2) that matches.
The update is then:

.. code-block:: text

   matched mode:   w' = w + ((65535 - w) >> alpha)
                   m' = m + ((P - m) >>> rho)
                   v' = clamp(v + ((sq - v) >>> rho), VMIN, 4095)
   other modes:    w' = w - (w >> alpha),  m' = m,  v' = v
   no match:       every mode decays as 'other modes', then mode 2 is
                   replaced by w' = W0, m' = P, v' = max(V0, VMIN)

where ``>>>`` is an arithmetic shift (floor) of the signed difference. The
three updated modes are then sorted by w' in descending order, and modes of
equal weight keep their relative order (stable sort). The code of the pixel
is:

* matched mode: the matched mode's position after sorting, or 3 where no
  mode matched;
* foreground: 1 where no mode matched, or where the matched mode's w' is
  below WB; 0 otherwise.

A pixel that has no state read, because its source lies outside the
previous frame or its frame is a restart frame (section 6.6), starts a new model: mode 0 is
(W0, P, max(V0, VMIN)), modes 1 and 2 are zero, and its code is 0x06
(matched mode 3, foreground 0).

Every pixel of a frame that is not aborted (section 6.7) writes its new state
word to its own position (x, y) in the frame's state buffer.

6.4 Block matcher
-----------------

The grid has C columns and R rows of 16 x 16 blocks. Block (c, r), with c
from 0 to C-1 and r from 0 to R-1, has its top-left pixel at

.. code-block:: text

   bx = 16*x0 + 16*c*column_step       by = 16*y0 + 16*r*row_step

and its centre at (bx + 8, by + 8). A block is searchable if its search
window lies inside the frame: bx >= 16, by >= 16, bx + 32 <= W and by + 32 <=
H. For a searchable block, with cur the luma of the current frame and prev
that of the previous frame,

.. code-block:: text

   SAD(dx, dy) = sum over i, j in 0..15 of |cur(bx+i, by+j) - prev(bx+i+dx, by+j+dy)|

for every dx and dy from -16 to 16. The block's vector (dx, dy) is the one
with the smallest SAD; among equal SADs the smallest dy wins, then the
smallest dx.

Blocks are searched in raster order of the grid (r outer, c inner) from the
external luma buffers. A block is fetched only after every write response for
its rows of the current frame has arrived. The matcher stops 16 x
MATCH_BUDGET core cycles after the acceptance of the frame's last pixel beat,
and a block whose search has not ended by then is not valid. Which blocks
finish before the stop depends on memory timing, so a grid larger than the
budget can cover gives a timing-dependent set of valid vectors.

The matcher does not run in a restart frame (section 6.6). The valid vectors are
numbered k = 0 to N-1 in raster order of their blocks. Vector k has the
block centre p_k and the matched position q_k = p_k + (dx, dy).

6.5 Motion fitter
-----------------

The fitter starts when the matcher stops. With H hypotheses it ends within
256 + P x (H + 8) + 1,350 core cycles, where P is 128 for N up to 128 and 256
otherwise, so at most 36,422 core cycles at 128 hypotheses and 256 vectors.
Where N < 2 the fit fails. Otherwise it runs the configured number of hypotheses with a
16-bit LFSR, which is loaded with FIT_SEED at the start of every fit.

.. code-block:: text

   step:     s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}
   draw(n):  16 steps, then (s * n) >> 16

Each hypothesis draws i = draw(N), then j0 = draw(N - 1), and j = j0 + 1 if
j0 >= i, else j0. From the pair it forms, with integer arithmetic and
division truncated toward zero,

.. code-block:: text

   dp  = p_i - p_j,  dq = q_i - q_j
   n2  = dp.x^2 + dp.y^2
   A   = clamp20(trunc((dp.x*dq.x + dp.y*dq.y) * 65536 / n2))
   B   = clamp20(trunc((dp.x*dq.y - dp.y*dq.x) * 65536 / n2))
   TX  = (q_i.x << 16) - (A*p_i.x - B*p_i.y)
   TY  = (q_i.y << 16) - (B*p_i.x + A*p_i.y)

where clamp20 limits a value to -524,288 to 524,287. Vector k is an inlier
of the hypothesis if both

.. code-block:: text

   |A*p_k.x - B*p_k.y + TX - (q_k.x << 16)| <= T << 14
   |B*p_k.x + A*p_k.y + TY - (q_k.y << 16)| <= T << 14

hold, with T the inlier threshold in quarter pixels. The hypothesis with the
most inliers wins, and the earliest wins a tie. Its M inliers are refitted by
least squares:

.. code-block:: text

   Sx  = sum p.x      Sy  = sum p.y      Ux = sum q.x      Uy = sum q.y
   Spp = sum (p.x^2 + p.y^2)
   Spq = sum (p.x*q.x + p.y*q.y)
   Scr = sum (p.x*q.y - p.y*q.x)
   den = M*Spp - (Sx^2 + Sy^2)
   a   = clamp20(trunc((M*Spq - (Sx*Ux + Sy*Uy)) * 65536 / den))
   b   = clamp20(trunc((M*Scr - (Sx*Uy - Sy*Ux)) * 65536 / den))
   tx  = trunc(((Ux << 16) - (a*Sx - b*Sy)) / M)
   ty  = trunc(((Uy << 16) - (b*Sx + a*Sy)) / M)

The fit fails if M is less than 2 or less than the minimum inliers, or if
den is 0. A successful fit gives the model for the next frame. After a failed
fit, or a fit that has not ended at the next start of frame, the next frame
keeps the model of the current frame and carries the fallback flag.

6.6 Restarts and the first frames
---------------------------------

A frame is a restart frame if any of the following holds:

* it is the first frame after a reset of either domain;
* CONTROL bit 0 was written before its start;
* its width, height or MEM_BASE differs from the previous frame's;
* the previous frame was aborted, by a start of frame before its last pixel
  or by a NoC reset.

In a restart frame no pixel reads state: every pixel starts a new model. The
matcher does not run, because the previous luma is not valid. The frame
after a restart frame is warped with the identity model and reads the
restart frame's state. Every frame that is not warped by a model fitted
successfully during the previous frame carries the fallback flag: restart
frames, the frame after each, frames after a failed fit, and frames whose
fit had not ended at their start of frame.

6.7 Aborted frames
------------------

When a frame is aborted, by an early start of frame or by a reset, the new
frame is a restart frame. The output of the aborted frame stops at a beat
that depends on the state of the pipeline, so any prefix of its beats may
appear, and every beat that appears is correct.

The state writes stop at a point of their own, which may come before the
last output beat. After an early start of frame, a state burst that has
begun is completed to eight beats, and its beats after that point carry zero
state words with ``wstrb`` all ones. No later frame reads the aborted frame's
state.

7. Resets
=========

7.1 Reset scheme
----------------

Each reset pin is synchronized into its own domain through three flip-flops,
both on assertion and on release, and the synchronized reset drives every
flip-flop of that domain synchronously. The raw pin also gates the domain's
handshake outputs (``s_axis_tready`` and ``m_axis_tvalid`` by
``rst_core_n``; ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and
``rready`` by ``rst_noc_n``), so no transfer is offered or accepted while
the pin is low. The gate acts at any point of the cycle, so the stream
source and sink must be reset with ``rst_core_n``. In test mode the
synchronizers are bypassed.

Each reset must be held low for at least 32 cycles of ``clk_core`` and 32
cycles of ``clk_noc`` (40 ns with the functional clocks). Both may be
asserted together, in either order, at any time.

The reset handshake between the domains needs each side to see every step of
the other side's handshake for at least two of its own cycles, so the two
clock frequencies must lie within a ratio of 2 to 1. Both the functional
clocks (1.1 GHz and 800 MHz) and the shift clocks (100 MHz each) meet this.
After a core reset alone, the link returns only when the NoC side has
finished its outstanding transactions, which can take longer than the reset
itself; ``s_axis_tready`` stays low until then.

7.2 One domain alone
--------------------

The memory crossing is cleared only while both domains hold it in reset, and
neither side leaves that state until the other has acknowledged it through a
synchronized handshake.

A core reset alone returns every register to its reset value and abandons the
current frame. The NoC side first finishes every AXI transaction already
issued and then joins the reset handshake. Read data is accepted and
dropped, remaining write beats are sent with ``wstrb`` zero, and every write
response is awaited. Commands queued before the reset took effect are still
issued until the NoC side sees the reset, at most five core and three NoC
cycles after the pin falls (synchronizer slip included), and are drained
like the others. A write beat offered before then keeps its strobes.
``s_axis_tready`` rises once the crossing is clear, and the next frame is a
restart frame.

A NoC reset alone (asserted together with the NoC interconnect's reset)
discards every outstanding transaction at both ends and aborts the current
frame. The core domain sees it through the synchronized handshake, so
``s_axis_tready`` can stay high for up to 20 core cycles after the pin
falls. Pixel data accepted then is discarded, apart from a start-of-frame
beat. Configuration beats accepted then still write their registers, and a
start of frame accepted then is counted. The output of the aborted frame
stops, ``s_axis_tready`` stays low until both halves of the crossing have
left reset, pixel beats are then discarded until the next start of frame,
and that frame is a restart frame. A start-of-frame beat that still waits in
the input when the core side sees the reset, accepted before the fall or
after it, is that next start of frame, and its pixels are the restart
frame's first. Configuration registers keep their values.

7.3 Recovery time
-----------------

Each side of the memory crossing steps through four handshake phases: RUN,
HOLD, CLEARED and LEAVE. Each side sees the other's phase through a two-stage
synchronizer and moves on only when the other side has reached the matching
phase. After the release, ``s_axis_tready`` rises once the core side sees the
NoC side back in RUN. The table below gives the largest number of
``clk_core`` cycles from the reference point to the rising edge that raises
``s_axis_tready``, at 1.1 GHz and 800 MHz and for any phase between the
clocks. For a core reset alone the reference is the later of the release and
the ``clk_noc`` edge that accepts the last response of the drain (the
``rlast`` beat or write response of the last transaction issued before the
reset).

==================  ======================================  ===========
Reset               Reference                               Core cycles
==================  ======================================  ===========
``rst_core_n``      Release or last drained response        18
``rst_noc_n``       Release                                 18
Both                Later release                           15
==================  ======================================  ===========

The reset synchronizer of a domain releases on its third edge, so the domain
takes its first step on the fourth. A step of one side is captured by the
other side's synchronizer on its first edge after the step and is acted on
two edges later. ``link_up`` and the registered ``s_axis_tready`` follow one
and two core edges after the core side sees the NoC side running. A release
or step inside the setup window of a synchronizer's first stage can be
captured one edge later, so every synchronizer on the path, the reset
synchronizers included, can add one cycle of its receiving clock. The
figures include this slip.

With both resets, the core side steps out of CLEARED by its fifth edge. The
NoC side sees that and is back in RUN within four NoC cycles (5 ns), which
the core captures by its seventh edge after its own step, so
``s_axis_tready`` rises by edge 5 + 7 + 3 = 15.

With ``rst_noc_n`` alone, the core side already waits in LEAVE. The NoC side
steps out of CLEARED by its fifth edge and is in RUN one edge later, at most
7.5 ns after the release. The core captures that by its 11th edge after the
release. The input then still holds the beats that were waiting when the
link went down: the unpacker's beat, stalled for state, and under a spaced
source at most one beat in the input buffer. Once the link is up in the
stream input, the pixels of the aborted frame are discarded one a cycle, and
a start-of-frame beat among them is unpacked one pixel a cycle as the
restart frame's first beat. ``s_axis_tready`` waits for both, at most four
cycles for the last pixel of one beat and a start-of-frame beat behind it,
so it rises by edge 11 + 3 + 4 = 18.

With ``rst_core_n`` alone, the NoC side holds two NoC cycles after the last
response, the core side sees the hold and clears, and the NoC side sees
that, leaves and returns to RUN. On the two clock grids this ends at most
nine NoC cycles after the response. The core captures those 11.25 ns (12.4
core cycles) by its 15th edge after the response, and ``s_axis_tready``
rises by edge 15 + 3 = 18. The time of the drain itself depends on the NoC
and is not included.

8. Errors
=========

A read or write response other than OKAY sets the memory-error flag
(``m_axis_tuser[2]``) from the next output beat after the response reaches
the core domain until the end of that frame. The flag is set on every output
beat of that frame that leaves more than one NoC cycle and six core cycles
after the handshake of the error response. Where no frame is being output,
the flag is carried on the beats of the next frame. Responses to transactions
that a reset drains or discards do not set the flag. Processing continues
with the data received; read data of an erroring beat is used as it is.

9. Memory service
=================

The block assumes a NoC that accepts write bursts at the block's rate (at most
18.7 GB/s) and returns the first read data beat within 128 NoC cycles of the read request.
Under that service the write-back path never fills, and ``s_axis_tready``
falls only while state is missing. Read data is requested only against
reserved space in the read-data buffer, so ``m_axi_rready`` is high whenever
the NoC domain is out of reset.
