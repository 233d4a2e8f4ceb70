Whitby-BF interface
===================

This document gives what is seen at the ports and registers of ``whitby_bf``
and of its partition ``bf_partition``, fully enough to verify the design from.
The function and number formats are in the Whitby-BF specification.

Top ports
---------

Every input is sampled and every output changes on the rising edge of its
clock. All functional outputs come straight from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 740.7 ps (666.667 ps at the 1.5 GHz grade)
   * - ``axi_aclk``
     - in
     - 1
     -
     - west
     - AXI4-Lite clock, twice the ``clk`` period (1481.4 ps, or 1,333.334 ps at the grade), rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - west
     - AXI reset, active low, at least 4 ``axi_aclk`` cycles
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - north
     - beat of the sample bus
   * - ``smp_data``
     - in
     - 512
     - ``clk``
     - north
     - element e in bits 16e+15:16e, I in the low byte
   * - ``beam_valid``
     - out
     - 1
     - ``clk``
     - south
     - one pulse per accepted beat, 36 cycles after it
   * - ``beam_data``
     - out
     - 128
     - ``clk``
     - south
     - user u in bits 32u+31:32u, I in the low half; holds between pulses
   * - ``s_axi_*``
     - 
     - 
     - ``axi_aclk``
     - west
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in test: bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 1 in scan shift; also opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     - west
     - inputs of scan chains 0 to 7
   * - ``scan_in[8]``
     - in
     - 1
     - ``axi_aclk``
     - west
     - input of scan chain 8, which holds the ``axi_aclk`` registers
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``
     - west
     - outputs of scan chains 0 to 7
   * - ``scan_out[8]``
     - out
     - 1
     - ``axi_aclk``
     - west
     - output of scan chain 8

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There is no AWPROT or ARPROT.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top, active low
   * - ``smp_valid``
     - in
     - 1
     - north
     - accepted beat, one cycle after the top's capture register
   * - ``smp_data``
     - in
     - 128
     - north
     - samples of the partition's elements 0 to 7, 16 bits each
   * - ``seed_valid``
     - in
     - 1
     - south
     - one half of a seed word
   * - ``seed_lane``
     - in
     - 2
     - south
     - lane (user) of the seed word
   * - ``seed_half``
     - in
     - 1
     - south
     - 0 for the delay half (bits 63:0), 1 for the phase half
   * - ``seed_data``
     - in
     - 64
     - south
     - the half
   * - ``psum_valid``
     - out
     - 1
     - south
     - partial of one lane, once per lane and frame
   * - ``psum_lane``
     - out
     - 2
     - south
     - lane (user) of the partial
   * - ``psum_clamp``
     - out
     - 1
     - south
     - the partial had a clamped delay
   * - ``psum_data``
     - out
     - 40
     - south
     - I in bits 19:0, Q in bits 39:20
   * - ``test_mode``
     - in
     - 1
     - south
     - static, unregistered
   * - ``scan_en``
     - in
     - 1
     - south
     - static, unregistered
   * - ``scan_in``
     - in
     - 8
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - chain outputs

Every functional partition input is registered next to its pin.

Seed bus
~~~~~~~~

A seed word reaches a lane's next-frame seed register in two beats, the delay
half with ``seed_half`` = 0 and the phase half with ``seed_half`` = 1. The
phase half also marks the lane as active for the next frame. A lane takes its
next-frame seeds at its first element of the next frame and clears the mark.
The seeds of user l for frame F+1 must reach the partition's input register
from edge t+2+2l to edge t+8+2l, where t is the edge at which the top
captured beat F. A lane without the mark at its frame start gives a zero
partial.

Partial bus
~~~~~~~~~~~

Lane l of frame F gives ``psum_valid`` with ``psum_lane`` = l in the cycle that
starts at edge t+26+2l. ``psum_data`` and ``psum_clamp`` hold between pulses.

AXI4-Lite
---------

Transfers
~~~~~~~~~

The block serves one transfer at a time. A write is waiting when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high; ``s_axi_awready`` and
``s_axi_wready`` then rise together for one cycle, and the response follows in
a later cycle. An address alone does not hold up a read. A read is accepted
with ``s_axi_arready`` and answered in a later cycle. When a write and a read
are both waiting in the same cycle, the write is served first, so a read of the
same register returns the written value, except for STATUS (write one to
clear) and table words 0 to 2 (staged, see below). Responses wait for
``s_axi_bready`` and ``s_axi_rready``.

Byte strobes are honoured for every register and table word. An access to an
address outside the map, or with a misaligned address, is answered with
SLVERR (``2'b10``), reads give zero, and writes change nothing. Other accesses
get OKAY. Writes to read-only registers are ignored with OKAY.

A transfer is taken only at a handshake, an edge of ``axi_aclk`` at which
ready is high with the read's valid, or the two write readies, which rise and
fall together, with both of the write's valids. A master that drops its
valids in an AXI reset while ready is high transfers nothing, and the block
uses none of the lines that change under the reset.

At a core reset (n and m as in the specification, section Core reset, in edges
of ``clk``) the block raises no ready at an ``axi_aclk`` edge from n+1 to m, so
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low in every
cycle that starts at such an edge and no handshake takes place at edges n+3 to
m+2. The core is in reset at edges n+2 to m+1. A request whose handshake falls
at edge n+2 or earlier is served after the reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - RO
     - 0x57424601
     - identification: bits 31 to 8 read 0x574246, bits 7 to 0 the revision
       (0x01), which a change of metal alone can set
   * - 0x0004
     - STATUS
     - RO, W1C
     - 0
     - 0 DROP, 1 CLAMP, 2 SEED_SAT, 3 LATE_START, sticky
   * - 0x0008
     - DROP_COUNT
     - RO
     - 0
     - 15:0 dropped beats, saturating; cleared with STATUS.DROP
   * - 0x000C
     - FRAME
     - RO
     - 0
     - beats accepted since the core reset, modulo 2^32
   * - 0x0010
     - USER_STATE
     - RO
     - 0
     - 3:0 armed, 7:4 active in the last decided frame, bit u for user u
   * - 0x0100 + 0x10u
     - CTRL[u]
     - RW
     - 0
     - 0 ENABLE
   * - 0x0104 + 0x10u
     - LENGTH[u]
     - RW
     - 0
     - 7:0 entries minus one
   * - 0x0108 + 0x10u
     - DWELL[u]
     - RW
     - 0
     - 15:0 frames minus one
   * - 0x010C + 0x10u
     - START[u]
     - RW
     - 0
     - 31:0 frame number; a write arms user u
   * - 0x8000 + 0x1000u + 0x10e + 4w
     - TABLE[u][e] word w
     - RW
     - none
     - 32 bits of entry e of user u's table, w = 0 low

STATUS, DROP_COUNT, FRAME and USER_STATE belong to the core and are cleared by
a core reset. A read of one of them returns the value in the ``clk`` cycle
before the edge at which ``s_axi_rvalid`` rises. The other registers belong to
the AXI4-Lite block and are cleared by an AXI reset. Unused bits read as zero.

The STATUS bits are sticky. Each register below shows its event from the edge
given, where t is the edge at which the top samples the beat concerned at
``smp_valid`` and u or l is the user or lane.

.. list-table::
   :header-rows: 1

   * - register
     - event
     - shown from edge
   * - STATUS.DROP, DROP_COUNT
     - the beat came less than 8 cycles after the last accepted beat
     - t+1
   * - STATUS.CLAMP
     - a partial of an active user in lane l, for the beat's frame, arrived with its clamp flag
     - t+29+2l (t+35 for lane 3)
   * - STATUS.SEED_SAT
     - the seed generator saturated a delay seed of active user u for the frame that the beat decides
     - t+7+2u (t+13 for user 3)
   * - STATUS.LATE_START
     - the beat applied an arm at a frame other than its START
     - t+1
   * - FRAME
     - the beat was accepted
     - t+1

Table access
~~~~~~~~~~~~

The macro has no byte mask, so table writes go through a 128-bit staging
register. A write of word w updates the strobed bytes of staging word w. A
write of word 3 then also writes the whole staging register into entry e of
user u's table, as addressed by that write. Software therefore writes words 0
to 3 of an entry in order with every strobe set; bytes left unstrobed take the
staging register's old value, not the table's. The staging register keeps its
value after a commit, and is cleared by an AXI reset but not by a core reset.
The write response of word 3 is given once the table has been written. A read
returns the word from the table, not from the staging register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table access and the seed generator's read in the same cycle
     - the seed generator wins; the access is served in the next free cycle
   * - table entry written while a schedule uses it
     - a frame uses the entry as read in the second cycle after the previous beat; software changes entries that the next frames do not use
   * - bank read and bank write of one bank in one cycle
     - never happens: each bank is written in the write cycle in which it is not read
   * - beats less than 8 cycles apart
     - the later beat is dropped and counted
   * - AXI write and read in the same cycle
     - the write first
   * - STATUS clear and an event that the register shows at the clearing edge
     - the bit stays set, and a drop leaves DROP_COUNT at 1. The clear acts at the edge after the one at which ``s_axi_bvalid`` rises
   * - START written while the user is armed
     - the new value replaces the old, and the user stays armed
   * - core reset during an accepted table access
     - the access completes after the reset with its normal response
   * - core reset during an accepted START write
     - a response by edge n+2 means the arm came before the reset, which disarms the user; otherwise the arm is served at edge m+2 against the new frame count, and the response follows
   * - AXI reset during a table write
     - the entry is fully written or unchanged; no response
