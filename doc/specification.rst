Whitby-BF specification
=======================

Whitby-BF forms four near-field user beams as partial sums over 32 antenna
elements. A radio unit carries 16 of these subsystems for its 512 elements, and
the chip's combiner adds their outputs. The subsystem takes one 16-bit complex
sample per element every 8 cycles of the 1.35 GHz core clock (168.75 Msps) and
gives one 32-bit complex sample per user beam at the same rate.

The design is built on ASAP7 as a top level, ``whitby_bf``, that holds four
instances of one hardened partition, ``bf_partition`` (``u_part0`` to
``u_part3``, west to east). Partition p serves elements 8p to 8p+7. A faster grade
runs the same design at 1.5 GHz (see Speed grade 1.5 GHz). Ports and
registers are listed in the interface specification (``doc/interface.rst``);
this document gives the function, the number formats, the timing and the
physical plan.

Function
--------

Each user u (0 to 3) has a focus table of 256 entries and a schedule that picks
one entry per frame. A frame is one accepted beat of the sample bus. For frame
F and user u the schedule gives an entry with a delay seed, its first and
second differences, and a phase seed with its first and second differences.
Over the 32 elements n = 0 to 31 these give the delay D(n) and the phase P(n)
of element n by second-order recurrences. The beam sample of user u in frame F
is the sum over n of the element's delayed sample, interpolated at the
fraction of D(n) and rotated by P(n).

We keep the last 128 samples of each element in a delay-line bank, so an
integer delay of 0 to 125 samples can be addressed directly.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - element sample x
     - 16
     - I in bits 7:0, Q in bits 15:8, each signed two's complement
   * - delay D, delay difference
     - 24
     - signed 8.16 fixed point, in samples
   * - delay second difference
     - 16
     - signed, same LSB as D (2^-16 samples)
   * - phase P, phase difference
     - 24
     - unsigned turns, LSB 2^-24 turn, arithmetic modulo 2^24
   * - phase second difference
     - 16
     - signed, same LSB as P, sign-extended to 24 bits
   * - partial sum (``psum_data``)
     - 40
     - I in bits 19:0, Q in bits 39:20, each signed
   * - beam sample (``beam_data`` slice)
     - 32
     - I in bits 15:0, Q in bits 31:16, each signed

A table entry and a seed word share one 128-bit layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - delay value (signed 8.16)
   * - 47:24
     - delay first difference (signed 8.16)
   * - 63:48
     - delay second difference (signed, 16 bits)
   * - 87:64
     - phase value (turns)
   * - 111:88
     - phase first difference (turns)
   * - 127:112
     - phase second difference (signed, 16 bits)

Bits 63:0 are called the delay half and bits 127:64 the phase half.

Sample writer and banks
~~~~~~~~~~~~~~~~~~~~~~~

Accepted beats are numbered from 0 after each core reset. Beat k carries the
samples x_e[k] of the 32 elements. For each element the writer writes the
64-bit word

  W_e[k] = {x_e[k-3], x_e[k-2], x_e[k-1], x_e[k]}

(x_e[k] in bits 15:0, x_e[k-j] in bits 16j+15:16j) at address k mod 128 of
element e's bank. The writer's history registers are cleared by a core reset,
so x_e[j] reads as 0 for j < 0.

The word at address a is valid for frame k when it was written at or after the
last core reset. We count the beats accepted since the core reset, including
beat k, as c_k = min(k+1, 128). A read at integer delay m (address (k-m) mod
128) is valid when m < c_k. An invalid word reads as zero. The bank contents
after a core reset are therefore never seen.

Delay and phase recurrences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For element n the recurrences are

  D(n+1) = sat24(D(n) + dD(n)),   dD(n+1) = sat24(dD(n) + ddD)

  P(n+1) = (P(n) + dP(n)) mod 2^24,   dP(n+1) = (dP(n) + sx(ddP)) mod 2^24

where sat24 saturates to the signed 24-bit range [-2^23, 2^23-1] and sx
sign-extends the 16-bit second difference to 24 bits. A saturation in a delay
add whose result reaches one of the partition's eight elements marks the
partial as clamped: the adds of D(n0+1) to D(n0+7) and of dD(n0+1) to
dD(n0+7). A saturation of dD(n0+7) never shows alone, since it always puts
D(n0+7) outside 0 to 125.

Each partition starts its recurrences at its first element n0 = 8p from seeds
that the seed generator computes in closed form from the table entry (v0, d1,
d2):

  v(n0) = v0 + n0*d1 + n0*(n0-1)/2 * d2,   d(n0) = d1 + n0*d2

with n0*(n0-1)/2 = 0, 28, 120 and 276 for p = 0 to 3. The delay seeds are
computed exactly and then saturated to the signed 24-bit range; a saturation
sets the sticky status bit SEED_SAT. The phase seeds are computed modulo 2^24.
In the absence of saturation the closed form equals the recurrence.

Clamp
~~~~~

The delay used by element n is D'(n):

- D(n) < 0 gives D'(n) = 0 and marks the partial as clamped.
- D(n) > 125.0 (125 * 2^16) gives D'(n) = 125.0 and marks it as clamped.
- Otherwise D'(n) = D(n).

The integer delay m is D'(n) bits 23:16 (0 to 125), and the fraction mu is
D'(n) bits 15:6, a 10-bit unsigned value. The limit of 125 is derived under
Timing below.

Interpolator
~~~~~~~~~~~~

The word read for element n at integer delay m holds P0 = x[k-m],
P1 = x[k-m-1], P2 = x[k-m-2] and P3 = x[k-m-3]. The cubic Lagrange interpolator
evaluates the polynomial through the four points at position 1 + mu/1024
between P1 and P2, so the realised delay is D'(n) + 1 samples. For each of I
and Q separately, with signed integers and floor division:

  a3 = -P0 + 3*P1 - 3*P2 + P3

  a2 = 3*P0 - 6*P1 + 3*P2

  a1 = -2*P0 - 3*P1 + 6*P2 - P3

  a0 = 6*P1

  h2 = floor(a3*mu / 1024) + a2

  h1 = floor(h2*mu / 1024) + a1

  y  = floor(h1*mu / 1024) + a0

y is six times the interpolated sample. Its magnitude is at most 963, and h2
and h1 stay within 1,724, so every value fits 12 signed bits.

Rotator
~~~~~~~

The phase of element n is quantised to 9 bits, q = P(n) bits 23:15, which
stands for the angle (q + 1/2) * 2*pi/512. A quarter-wave table gives

  T[i] = round(2047 * sin(pi*(2i+1)/512)),   i = 0 to 127

(round half away from zero; T[0] = 13 and T[127] = 2047). With quadrant
r = q bits 8:7 and index i = q bits 6:0, s = T[i] and c = T[127-i]:

.. list-table::
   :header-rows: 1

   * - r
     - C
     - S
   * - 0
     - c
     - s
   * - 1
     - -s
     - c
   * - 2
     - -c
     - -s
   * - 3
     - s
     - -c

The rotated sample is

  zI = floor((yI*C - yQ*S + 128) / 256)

  zQ = floor((yI*S + yQ*C + 128) / 256)

Each magnitude is below 2^14.

Partial sum
~~~~~~~~~~~

The lane of user u in partition p adds zI and zQ over the partition's eight
elements n = 8p to 8p+7, in 20-bit signed accumulators that cannot overflow
(each term is below 2^14 in magnitude). The partial carries a clamp flag, set
when any of its eight elements was clamped or any delay add of the lane
saturated. A user that is not active in the frame gives a partial of zero with
the clamp flag clear.

Combiner
~~~~~~~~

For each user the top adds the four partitions' partials and rounds and
saturates to 16 bits:

  bI = sat16(floor((sum over p of AI_p + 4) / 8))

and the same for Q, where sat16 saturates to [-32768, 32767]. A coherent
full-scale sum over 32 elements gives about 24,000, so saturation only happens
beyond that. The beam bus carries user u in ``beam_data[32u+31:32u]``.

Frames and beats
----------------

A beat is a cycle in which ``smp_valid`` is sampled high. It is accepted when
the core is out of reset (see Resets) and either it is the first beat since the
core reset or it comes at least 8 cycles after the last accepted beat (the edge
numbers differ by 8 or more). Otherwise it is dropped: the drop counter
DROP_COUNT is incremented (saturating at 65,535) and the sticky status bit DROP
is set. A dropped beat has no effect on the frame count, the banks or the
schedules.

Frame F is accepted beat F. It produces exactly one ``beam_valid`` pulse,
carrying the four users' beam samples of frame F, so the beam rate equals the
beat rate. At one beat every 8 cycles this is 168.75 Msps per element and per
beam, which serves a carrier of 100 MHz bandwidth.

Latency
~~~~~~~

If beat F's ``smp_valid`` is sampled at rising edge t of ``clk``,
``beam_valid`` is high in the cycle that starts at edge t + 36 and carries
frame F. The latency is the same for every frame and every user, which the
chip's combiner relies on when it adds 16 subsystems. ``beam_data`` holds its
value between pulses, and is zero after a core reset until the first pulse.

Schedules
---------

Each user has these AXI4-Lite registers: CTRL.ENABLE, LENGTH (entries minus
one, 1 to 256 entries), DWELL (frames minus one, 1 to 65,536 frames) and START
(a 32-bit frame number). A write to START arms the user. Writing the other
registers alone changes nothing in the datapath.

For each user the core keeps a schedule state: active, the entry index e, the
dwell count c, and the copies of LENGTH and DWELL taken when it was applied.
The state of frame F+1 is decided when beat F is accepted:

1. If the user is armed and (F+1 - START) mod 2^32 < 2^31, the registers are
   applied: active = CTRL.ENABLE, e = 0, c = 0, and the user is disarmed.
2. Otherwise, if the user is active: when c equals the applied DWELL, c = 0
   and e moves to the next entry, from the applied LENGTH back to 0; else
   c = c + 1. So each entry serves DWELL+1 consecutive frames.

Frame F+1 of an active user uses table entry e. A START write arms the user
between its address handshake and its write response: a beat sampled before
the handshake never sees the arm, and a beat sampled at least 4 ``clk`` cycles
after the response always does. CTRL, LENGTH and DWELL are read when the arm
applies, and a write to one of them follows the same window: a beat sampled
before the write's address handshake never uses it, and one sampled at least
4 ``clk`` cycles after its response always does. Software writes them before
START. So software writes the same future frame number to all 16 subsystems,
and all start or change the schedule in the same frame. A START in the past
applies at the next frame.

An arm that applies at a frame other than START sets the sticky status bit
LATE_START, so software sees that a subsystem started late.

Frame 0 after a core reset has no active user, since no beat decided it. A
core reset disarms and deactivates every user; the AXI registers keep their
values, and software arms the users again.

A START write in flight when ``rst_n`` falls arms its user on one side of the
reset, and its write response shows which (edges n and m as under Core reset):

- If the response is given at edge n+2 or earlier, the core served the arm
  before the reset, and the reset disarms the user again.
- Otherwise the AXI block still holds the request when the reset ends, and the
  core serves it at edge m+2, its first edge out of reset. The user is armed
  from that edge, so the first beat accepted after the reset sees the arm, and
  START is compared with the new frame count. The response is given after
  edge m+2.
- A START write whose address handshake is at edge n or later is always served
  after the reset.

The 16 subsystems of a chip count the same frames only if their core resets
end together and no beat is sent until every one of them accepts beats. The
chip therefore releases all 16 ``rst_n`` pins from one register, and sends its
first beat at least 8 cycles after the release. A core reset of one subsystem
alone restarts its frame count, and the chip must then reset all 16 before it
arms schedules again.

Seed generator
~~~~~~~~~~~~~~

When beat F is accepted, the seed generator reads each active user's entry for
frame F+1 from its table, computes the seeds of each partition's first element
and sends them on the partition's seed bus in eight beats: user 0 delay half,
user 0 phase half, user 1 delay half and so on. Each lane keeps them in a
next-frame seed register and takes them at the start of frame F+1. A user that
is not active for frame F+1 gets no seeds, and its lanes give zero partials.

The table read for frame F+1 takes place in the second cycle after beat F is
captured at edge t. An entry whose write response is given at edge t-2 or
earlier is used by frame F+1, and one whose response is given at edge t+4 or
later is not. Between the two, either content may be used.

Timing inside the partition
---------------------------

Cycles are counted from the rising edge t at which the top samples the beat.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t
     - top capture register (north strip)
   * - t+1
     - partition input register
   * - t+2, t+3
     - bank writes of beat F (each bank in whichever of the two cycles it is not read)
   * - t+2+2l+e
     - lane l, element e: recurrence stage R
   * - t+4+2l+e
     - address at bank (B1) for lane l, element e
   * - t+26+2l
     - partition output register of lane l's partial (``psum_valid``)
   * - t+36
     - ``beam_valid``

Lane l visits element e in cycle t+2+2l+e, so in every cycle the four lanes
address four different banks of equal parity. A frame's reads take 14 cycles,
from t+4 to t+17. A bank is never read in two consecutive cycles, because that
would need two frames whose beats are an odd number of cycles below 8 apart.
So each bank is free in one of the two write cycles of every beat, and beats
may come any number of cycles from 8 on.

The bank access takes exactly 5 cycles for every bank, from the lane address
register (A, edge t+3+2l+e) to the interpolator input register (B5): address
register at the bank, SRAM read, bank output register, return multiplexer,
interpolator input register.

Delay limit
~~~~~~~~~~~

Frame F's reads reach the banks from t+4 to t+17, and at delay m they read
address (F-m) mod 128. At m = 125 that is address F+3 (mod 128), which beat F+3
rewrites from t+26 at the earliest (beats 8 cycles apart), 9 cycles after frame
F's last read. At m = 126 it would be address F+2, which beat F+2 rewrites from
t+18, with no cycle to spare. The limit of 125 is therefore safe for a first
read up to 12 cycles after the beat, and our first read is at t+4.

Resets
------

``rst_n`` (core) and ``axi_aresetn`` (AXI) are active low and asynchronous at
the pins. Each goes into the D input of a two-flop synchroniser in its own
clock domain, with no asynchronous clear, so that both assertion and release
are clocked. The core's synchroniser takes its second stage on the falling
edge of ``clk``, and a register on the next rising edge gives the core's logic
its reset. The AXI4-Lite block reads the second stage, so it sees a core reset
one ``clk`` edge before the core's logic does. The first stage has half a
``clk`` period to settle. Every other register resets synchronously. In
``test_mode`` each synchroniser is bypassed by its reset pin.

Core reset
~~~~~~~~~~

Let n be the first rising edge of ``clk`` at which ``rst_n`` is sampled low,
and m the first at which it is sampled high again.

- From edge n+2 the top's logic is in reset: ``beam_valid`` is low from the
  cycle that starts at edge n+2, and beats sampled at edges n+2 onward are
  ignored (not counted as dropped). A frame whose ``beam_valid`` would fall at
  edge n+2 or later is lost.
- The partitions take the reset through an equal pipeline and are in reset from
  edge n+4.
- The reset clears the frame count, the bank write pointer and beat count, the
  history registers, the pipelines, the schedule states (every user inactive
  and disarmed), the seed registers, STATUS, DROP_COUNT and FRAME. The tables,
  the AXI4-Lite registers and the sample history in the banks are left as they
  are; the banks' old words are masked.
- Beats sampled at edges n+2 to m+5 are ignored and not counted as dropped.
  The first beat accepted after the reset is one sampled at edge m+6 or later.
- The AXI4-Lite block raises no ready at an ``axi_aclk`` edge from n+1 to m,
  so ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low in
  every cycle that starts at such an edge, and no handshake takes place at
  edges n+3 to m+2. A handshake at edge n+2 ends a cycle that started before
  the block could see the reset, and the block treats it as a request accepted
  before the reset. A table access that it had accepted before the reset stays
  pending and is served after the reset ends, with its normal response. A
  START write that the core had not served stays pending in the same way (see
  Schedules).
- The minimum length of ``rst_n`` low is 8 cycles of ``clk``.

AXI reset
~~~~~~~~~

Let a be the first rising edge of ``axi_aclk`` at which ``axi_aresetn`` is
sampled low, and a' the first at which it is sampled high again.

- From edge a+2 of ``axi_aclk`` the AXI4-Lite block is in reset: every output
  is low, the registers take their reset values and a half-staged table entry
  is cleared.
- The core sees the AXI reset as a level, from at most 6 ``clk`` cycles after
  edge a until at most 6 cycles after edge a'. While it sees it, every user is
  held disarmed, and the next frame that a beat decides has every user inactive
  unless an arm applies there. The first beat accepted 3 or more ``clk``
  cycles after edge a decides that frame, and a beat accepted earlier decides
  the next frame as usual. The STATUS clear toggle is followed without acting.
  Frames already decided keep their seeds. The tables, the sample history,
  STATUS and ``beam_valid`` continue, and users start again when software arms
  them after the reset.
- A table write in flight when the AXI reset arrives leaves the entry either
  fully written or unchanged, and gives no response. A write whose handshake
  falls at edge a+2 or later is not taken.
- The block raises ``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready``
  at edge a'+2 of ``axi_aclk`` at the earliest, so a request that waits from
  edge a' has its handshake at edge a'+3. The core stops seeing the reset
  before any request can reach it, and a START accepted after the reset always
  arms its user.
- The minimum length of ``axi_aresetn`` low is 4 cycles of ``axi_aclk``.

Both resets together act as each alone.

Clocks and crossings
--------------------

``clk`` (740.7 ps, or 666.667 ps at the 1.5 GHz grade) drives everything except the
AXI4-Lite block, which ``axi_aclk`` (exactly twice the ``clk`` period) drives. Both come from the same source, and every
rising edge of ``axi_aclk`` coincides with a rising edge of ``clk``. The
crossing is synchronous and fully timed, with no synchroniser and no false
path. A path between them is timed at its real edge pair, one ``clk`` period,
except the path from the core synchroniser's falling-edge second stage into the
AXI4-Lite block, which has half a ``clk`` period. Its launch and capture come
from the two pins, so it takes their skew (see Clocks in the integration
notes) and any distortion of the ``clk`` duty cycle from its half period.

A one-cycle event of the core would be missed by ``axi_aclk`` in every other
cycle, and a one-cycle request of the AXI block would be seen twice by the
core. So:

- Core events (drops, clamps, seed saturation) set sticky bits and a counter
  in the core domain, which the AXI block reads. A write of 1 to a STATUS bit
  clears it once, through a toggle that the core detects, at the edge after
  the one at which ``s_axi_bvalid`` rises. An event that the register shows at
  that same edge keeps the bit set, and a drop shown there leaves DROP_COUNT
  at 1.
- A table access and a START arm are held by the AXI block as a level request,
  with address and data stable, until the core answers with a level
  acknowledge; the AXI block then drops the request and the core drops the
  acknowledge. A core reset clears the acknowledge, and the core then serves a
  request that is still pending; a repeated table write or read is harmless.

Physical plan
-------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size
   * - partition
     - four lanes, the sample writer, the crossbar and 8 banks (16.72 x 21.6 um each)
     - about 85 x 190 um at 62% utilisation
   * - row of partitions
     - ``u_part0`` to ``u_part3`` west to east, channels of at most 12 um
     - about 377 x 190 um
   * - west column
     - AXI4-Lite block, four focus tables (16.72 x 84 um), seed generator, reset synchronisers
     - about 53 um wide
   * - south strip
     - seed bus pipeline, partial capture, combiner, beam output register
     - about 25 um
   * - north strip
     - sample capture registers
     - about 5 um
   * - outline
     -
     - about 440 x 220 um

These sizes used 0.11 um2 per cell. The first synthesis and placement (runs
s1 and p1) replaced them:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - die (um)
     - utilisation after placement
   * - ``bf_partition``
     - 35,919
     - 82.08 x 181.44
     - 62.9%
   * - ``whitby_bf``
     - 10,909, with 4 partitions and 4 tables
     - 434.59 x 213.84
     - 73.7%, partitions and tables included

The partition die was derived from its cell and macro area at 62% and is held at
that outline since release 1.2, with the cells kept within 62% +/- 3% of the core. The west
column is 69.12 um rather than 53 um, because each of its two table columns
needs rows at least 14 um wide on its pin side for taps and hold buffers. The
channels between partitions are 11.66 um, and the partitions start 25.92 um
above the south edge.
Hold into the SRAMs needs about five buffers on each input (50 ps at every
corner, typical view only), which is 8 x 73 inputs in a partition and 4 x 138
at the top. Each macro gets a band for them along its pin edge.

In a partition the banks stand in two columns of four on the west and east
sides, pins facing the lane logic in the middle. The sample writer lies along
the north edge and the accumulators along the south edge. The seed buses
(4 x 68 wires), the partials (4 x 44) and the scan returns run east-west in the
south strip on M4 and M6, because M7 runs north-south and no top wire can cross
a partition east-west. That is about 320 wires at the densest point, which sets
the strip at about 25 um.

Partitions route up to M6 and carry their supply on M6 pins, a VDD and VSS
pair every 5.4 um across the partition's width. The top routes up to M7 and may
run over the partitions on M7. M8 and M9 carry power only. The static drop
limit of 2% per rail is shared as 1% in the partition and 1% at the top, with
2.5 mW for each bank and 4 mW for each focus table.

Sign-off takes a partition's current at the middle of each of its pins, about
3.4 mA a pin at 83 mW, and an M6 pin is 1.3 ohm/um. The top grid therefore
brings the supply straight down onto those middles:

- an M7 pair every 5.4 um over each partition, one pair centred on the pins' middle,
- M8 pairs (0.8 um, 0.5 um apart) every 2.7 um, centred on the partition's pin rows,
- M9 pairs (1.6 um, 1.1 um apart) every 5.4 um, which are the subsystem's supply pins.

With the M8 and M9 straps every 21.6 um and M7 only at the core pitch, the
top dropped 3.3%. The offsets come from the partition's pins and placement in
``flow/whitby_bf/pdn.tcl``.

Clocking
~~~~~~~~

The insertion delay is at most 650 ps from either clock pin to every flop and
SRAM clock pin through both levels, and the skew at most 120 ps. We budget
200 ps from the top pin to a partition clock pin (the farthest, ``u_part0`` or
``u_part3``, is about 170 um from the pin under the gap between ``u_part1`` and
``u_part2``) and 350 ps inside the partition, and balance the top's own sinks and the
``axi_aclk`` tree to the same total of about 550 ps. Registers on port paths
stay within 25 ps of their level's mean clock arrival at SS and FF, on branches
of their own: the 513 capture registers of the north strip, the beam and AXI
port registers, and in each partition its port registers on the north and south
edges.

Every functional partition port is registered inside the partition next to its
pin, and the top drives and captures it from its own registers. A boundary path
is register, wire, register, and we split its period as 60% outside the
partition and 40% inside. At both levels a buffer stands between every
switching port and the logic, put in by the flow after scan stitching. The test ports are static (``scan_en``,
``test_mode``) or chain ends (``scan_in``, ``scan_out``).

The clock slew at every register clock pin is at most 60 ps at TT, as sign-off
requires. The clock stage times its tree at SS, TT and FF and stops on a
register pin above that bound at TT.

Clock gates are ``ICGx*_ASAP7_75t_L`` behind the wrapper ``clock_gate``, with
the test enable on ``scan_en``. A gate opens while its domain is in reset, so
that synchronous reset reaches its registers, and valid flags are kept out of
gated groups.

Timing closure
~~~~~~~~~~~~~~

Each level is repaired at SS and FF together, with the sign-off derates (5% on cells and wires,
10% on the SRAMs, whose view is typical only) and the specification's uncertainty. The margins
are:

.. list-table::
   :header-rows: 1

   * - step
     - partition
     - top
     - reason
   * - repair up to detailed routing, setup
     - 6 ps
     - 12 ps
     - flat timing read the top's worst endpoints up to 11 ps below the top alone (run f3), and
       the partition's 5.4 ps below the partition alone (runs so14 and f6)
   * - repair at the clock stage and global route, hold
     - -3 ps
     - -10 ps
     - only ends beyond the estimate's error are padded before routing; half the cells that the
       top's clock stage put in at -3 ps had 3 ps or more without them on extracted wires (run int4)
   * - repair on extracted wires, hold
     - 3 ps
     - 3 ps
     - sign-off read hold 0.3 to 0.7 ps below the flow, and flat timing up to 2.3 ps below a
       level alone (runs so16 to so19, f7). The top pads only ends below the margin, and there
       sign-off read one ``axi_aclk`` to ``clk`` path 7.1 ps below the flow (run sp1), because
       the flow's extraction reads the ``clk`` trunk lighter (run xg1). The top's flow therefore
       times ``axi_aclk`` to ``clk`` hold with 17.1 ps of uncertainty, the specification's 10 ps
       plus that gap; sign-off reads the specification's 10 ps
   * - ECO, setup
     - 8 ps
     - 5 ps
     - sign-off read the top's setup 2.8 ps below the flow (runs l11 and so7)
   * - ECO, hold
     - 3 ps
     - 3 ps
     - as on extracted wires
   * - ECO, flat timing of both levels
     -
     - 3 ps setup and hold
     - flat timing extracts the partitions with the flow's rules, not sign-off's

The ECO stage runs on the routed layout of each level. At the top it reads flat timing of the
final partition and the routed top first, and an endpoint of the top that flat timing reads below
3 ps raises the top's target by the difference. Endpoints inside a partition can only be mended in
the partition, so they are reported and left to flat timing's own check.

Hold is padded with the kit's delay cells (HB1xp67 to HB4xp67, RVT and LVT), which give up to
34 ps at FF against 13 ps for a BUFx2 of 0.7 times the area. The small plain buffers are barred
while hold is repaired, and the delay cells are barred for every other repair.

After the ECO a leakage stage returns SLVT cells to their LVT twins, which have the same
footprint, so that no wire changes. Each swap is kept only if every path through the cell keeps
the ECO margin plus the gap that flat timing read below the level alone (5.4 ps in the partition,
20.4 ps at the top), and hold its margin.

Speed grade 1.5 GHz
~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a faster grade of the same design: ``clk`` at 666.667 ps (1.5 GHz) and
``axi_aclk`` at exactly twice that, 1,333.334 ps, from the same source at half the rate. A
beat every 8 cycles then gives 187.5 Msps per element and per beam. Corners, OCV, clock
uncertainty, scan shift at 10 ns and every limit of this specification in picoseconds stay as
they are: 300 ps input delay on ``smp_*``, 330 ps output delay on ``beam_*``, 650 ps each way on
``s_axi_*``, 650 ps insertion, 120 ps skew, 60 ps clock slew at TT, 25% SLVT and 1% static
drop per level. Function, ports, port cycles, memories, outline, pin order, layers, the spare
cells' mix and rules, and the revision ties do not change.

One set of layouts serves both grades. The build sets ``CLK_PERIOD_PS`` to 666.667 ps, so
synthesis and layout work at the grade, and the layouts are signed off at both clocks, each
level by two configurations that include the same limits and set the period themselves. The
constraints take both clocks from that one number (740.7 ps where it is not set), so that the
edge pairs of ``clk`` and ``axi_aclk`` stay exact at either grade. The limits that do not
depend on the period (SLVT share, utilisation band, slew, capacitance, hold) bind the grade's
layout at both clocks. Should the grade's layout miss one of them, the layouts are built at
740.7 ps again and the grade is listed with its best period and cause.

The memories' power in sign-off comes from the specification's figures per macro (2.5 mW a
bank, 4 mW a table), which hold at 1.35 GHz. At the grade they draw about 11% more, which the
drop figures of the grade leave out (about 2 mW a partition and 1.8 mW at the top). Each top
configuration names the partition's sign-off report at its own clock, so that ``levels`` and
the partitions' power in the top's drop come from the run at that clock.

At 666.667 ps a partition boundary path gets 400 ps outside and 266.7 ps inside. The
partition's scan ports take the same split, since the chains run from partition to partition
and an even split left the top no time for the wire between two partitions.

Trial placement
^^^^^^^^^^^^^^^

Release 1.1's RTL was placed and routed at 666.667 ps (run t1). The partition met the clock
once the tree was built (+15.0 ps) and ended at +3.4 ps. The top ended 75 ps short, but its
worst endpoints were false: the flow leaves ``test_mode`` free, so it timed the reset pins
through the synchronisers' test bypass against the functional clock. Timed in the functional
mode, 43 endpoints of the top failed:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst
     - cause
   * - ``u_combiner.total_i``, ``total_q`` (5)
     - -48.7 ps
     - a 23-bit carry chain, built slow because synthesis took the clock as out of reach
   * - ``u_capture.u_data_gate`` (1)
     - -41.4 ps
     - ``smp_valid`` to the data gate's enable, against the gate's early clock
   * - ``gen_schedule[*].u_schedule.due`` (4)
     - -21.7 ps
     - a 32-bit compare of the frame with START
   * - ``u_part1``, ``u_part2`` scan inputs (2)
     - -19.8 ps
     - half a period each way inside the partitions left nothing for the top's wire
   * - ``u_capture.beat_data`` (21)
     - -6.3 ps
     - hold buffers on the sample inputs
   * - ``u_seed_gen.seed_data`` (10)
     - -1.8 ps
     - a carry chain in the seed sums

Changes
^^^^^^^

- Capture. The data gate opens in every cycle that can accept a beat (``warm`` and the
  hold-off count at zero), whether or not ``smp_valid`` is high, and ``smp_valid`` reaches
  only the D inputs of ``beat_valid``, ``drop`` and the acceptance counters. The port cycles
  stay as they are. ``beat_data`` may then load a sample that is not accepted, in a cycle
  where ``beat_valid`` stays low. Its only readers are the partitions' sample registers, whose
  gate opens on ``beat_valid``, so what the partitions read is unchanged.
- Flow. The reset pins' paths through the test bypass leave setup repair, as they leave hold
  repair already, since they exist only in scan shift.
- Partition scan ports at 60% outside and 40% inside, as above.
- Clock tree. Every memory's clock pin gets a leaf buffer of its own beside the nearest
  register leaf, at the registers' depth. On a full leaf a memory had taken the clock slew to
  63 ps at TT.
- Floorplan. The partition's outline is held at 82.08 x 181.44 um rather than derived from the
  cell area, and the floorplan stops if the cells leave the 62% +/- 3% band. A band at 50%
  density west of the east table column keeps the seed generator's select gates from packing
  where their wires cross the column.
- Spare cells. A register that lies beyond 90% of the reach from every cluster gets a cluster
  among the cells around it.

If after these changes a path still misses at placement or global route by more than
5% of the period, the next changes, in this order, are: the combiner's totals summed with the
rounding constant folded into the carry-save stage and a faster adder, the START compare
taken from a registered ``frame + 1``, and the seed sums split at a register already on the
path. Each must keep every port event in its cycle. The recurrence and the accumulator stay
single-cycle loops and every bank access stays at 5 cycles.

Each changed unit is proved equal to its release 1.1 version from reset (a miter of the two
versions, with the outputs compared where they are read), and mutants are drawn afresh on the
changed RTL. The benches and their vectors are those of release 1.1, unchanged. Three
well-founded attempts that miss the grade would leave it listed with its best period and cause.


Area and power recovery (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the design, outline, memories, pin sides and slots, grid, layers, the spare
cells' mix and reach and the revision ties of release 1.2, and both clocks on one set of
layouts built at the grade. It
recovers three costs of release 1.2's closure: 4,339 hold buffers in each partition and 6,376 at
the top, a top netlist synthesized against a relaxed clock, and SLVT shares of 10.8% and 5.8%.
In a first build of release 1.3 the pins that the design left to the pin placer and the spare
clusters followed the new placement, so the top's beam bus moved about 30 um west and the top
had 34 clusters against 39. That build is withdrawn, and the flow holds both at release 1.2's
positions:
each level's pins stage places every pin from a frozen pin table, and the top creates release
1.2's spare cells from a frozen spare table before legalisation, adding a cluster only for a
register that they leave out of reach. The partition's own bins give release 1.2's clusters
unchanged, and its spare check holds them to the table. The tables are written once from
release 1.2's layouts and committed; the floorplan and spare checks fail a pin or spare cell
off its table.

We first counted every hold cell of release 1.2 by the path it serves, with the check that needs
it and the cause read from its worst path (run hc1). Two groups are held in place by figures
that the release may not change, so they are counted apart: the top's sample inputs, whose 0 ps
min input delay from the mean clock arrival meets the capture clock's OCV without common path,
and every memory input, which the memories' view gives a 50 ps hold. Of the rest, most cells
were owed to the flow's 8 ps margin or to the estimate before routing, or sat on scan hops
between flops of different clock leaves.

The changes are:

- Hold repair pads with delay cells, before routing only beyond the estimate's error, and to
  3 ps on extracted wires (see "Timing closure"). At the top the repair on extracted wires pads
  only ends below that margin, since by default it also padded ends that met it (119 beam bus
  outputs at 13 ps). The partition keeps the default, and with it release 1.3's first layout.
- Scan chains are stitched again after the clock tree, so that consecutive flops share a leaf
  where they can. Each chain keeps its registers, ends, length and parity, a synchroniser's
  second stage still follows its first, and the top's chains still run through the partitions
  first. The clock stage writes the final ``scan_order.tsv``.
- The top's synthesis reads a constraint of its own that cuts setup paths from the reset pins.
  Its estimate had timed the port path under the pins' delay bound into registers of the other
  clock and put a whole period on it, so it relaxed the clock. The router and sign-off still read
  the functional constraints.
- A leakage stage after the ECO, as in "Timing closure".
- Flat timing times a gate's inputs one at a time, as sign-off does. The router's model of
  inputs that switch together read SLVT cells inside the partition instances up to 21 ps slower
  than the partition alone.
- The top's channel between the table columns and the strip south of them are placed at 45%
  density, since at 55% the new netlist left two M6 edges over capacity at global route.

No RTL changes. The aim is at most half of release 1.2's hold cells at each level outside the
groups counted apart, and cell area, power at both clocks and SLVT share at or below release
1.2's. The sign-off configurations carry release 1.2's cell area and power as goals.

Scan
~~~~

Full scan in shift mode with both clocks at 10 ns and ``scan_en`` and
``test_mode`` at 1: 8 chains in each partition, from ``scan_in[7:0]`` on its
west edge to ``scan_out[7:0]`` on its east edge, and 9 at the top. Top chain k
(0 to 7) runs from ``scan_in[k]`` through chain k of ``u_part0`` to
``u_part3``, as the RTL connects them, and then through a band of the top's
``clk`` registers from east to west to ``scan_out[k]``. Each chain keeps the
length and parity of release 1.2: a frozen chain table of each level gives
the number of the level's own registers in every chain, and the stitch fills
each band to it, a synchroniser's second stage counted in its first stage's
band. The core synchroniser's falling-edge second stage is the one register
on no chain. Among rising-edge flops it would pass its bit on within the same
cycle, so a chain's length in shift cycles would no longer be its register
count. The third register takes its place behind the first stage, so every
chain keeps its length and parity. In ``test_mode`` both bypasses select the
pin, so the second stage's output reaches no logic that a test observes. The
partitions come
first because sign-off compares every input of a hardened partition with the
RTL, and accepts rewiring by scan stitching only at the top's ports. Chain 8
holds the ``axi_aclk`` registers.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a small fix after
tape-out needs new metal and vias only. A cluster holds 14 cells and the tie
cell that holds their inputs low, all LVT:

.. list-table::
   :header-rows: 1

   * - cells
     - number
     - use in a fix
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - inversion, a repeater on a rerouted net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any two-input function with the inverters
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - a gated enable, a set or clear term
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one inverter for the select
   * - ``SDFHx1``
     - 1
     - a register, the design's own flop
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - a constant for a changed input

The mix covers a changed condition of two or three terms and one added
register. The flow places the clusters after global placement, one in each bin
of the logic area that holds at least 40 cells, at the centroid of the
quarter-bin with the least cell area so that a cluster never adds to a bin's
densest spot. A register that still lies beyond 80% of the reach gets a further
cluster among the cells around it. The bin pitch is 12.96 um in the partition and 25.92 um at the
top, where the top's own cells are spread thinly between the tables and the
partitions. Every register then lies within 20 um (partition) or 35 um (top)
of a cluster's centre, Manhattan, so that a fix's new wires stay short
against the clock period. The spares take about 1.5% of each level's
standard-cell area, enough for several independent fixes in any region without
a measurable cost in utilisation.

Spare inputs are tied to the cluster's tie cell, outputs are left open, and
the supplies are connected like any other cell. Spares are marked dont_touch
and are locked once legalised, so later stages neither move, resize nor remove
them, and the place and final stages check this. The spare flop's clock,
data, scan-enable and scan-in pins are on the tie net, so spares stay out of
the clock trees and the scan chains, and the chain lengths are those of the
design. A fix that uses a spare flop connects its clock to the nearest leaf of
the register tree and leaves its scan pins tied, so that register stays
outside the chains and is not covered by the scan patterns.

Revision
~~~~~~~~

The ID register reads ``0x574246`` in bits 31 to 8 and the revision in bits 7
to 0 (``0x01`` in this release). Each revision bit has a tie-high and a
tie-low cell placed side by side, and only the cell that gives the bit's value
drives the read logic. A new revision moves each changed bit's net from one
cell to its twin, which is a change of metal and vias only. The cells are
``u_axi.u_revision.g_bit[n].u_high`` and ``u_low``, held as written by
synthesis and locked in place like the spares.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A new revision is made in metal and vias alone. For each revision bit that
changes, the bit's read net moves from its tie cell to the twin beside it, and
the open net of the unused cell moves the other way. A logic fix is first
written and proved as an RTL change and synthesized. The changed cone is then
mapped by hand onto the nearest spare cluster, taking its inputs from buffered
nets near the cluster rather than from a register's own output, and clocking a
spare flop from the nearest leaf of the register tree with its scan pins left
tied. Either change is a file of connections on the final layout. The
metal-only ECO stage refuses a file that would add, remove, move or resize a
cell, or rewire a logic cell beyond moving one of its inputs. It routes only
the changed nets, holds every other wire as it was, and writes a new
database, DEF, netlist, SPEF and GDS. Sign-off then judges the result whole,
with a ``[frozen]`` table against the released layout and equivalence against
the netlist of the changed RTL.

Sizing parameter
~~~~~~~~~~~~~~~~

``bf_pkg::LANES`` sets the lanes per partition: 4 planned, 2 accepted. With L
lanes a frame takes 32/L cycles. The RTL implements 4 lanes, one per user. The
value 2 is not implemented, since it would change the acceptance rule to 16
cycles and every edge of the timing table.
