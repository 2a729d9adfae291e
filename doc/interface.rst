.. ============================================================================
.. interface.rst  Pyxis-TR ports, registers and access rules
.. ============================================================================

=============================
Pyxis-TR Interface Definition
=============================

1. Design
=========

Pyxis-TR resamples one receiver lane. The top ``pyxis_tr`` takes a block of 32
samples on each of four streams every cycle of ``clk`` on its west edge and
presents the resampled block on its east edge 6 cycles later, without stall. A
slot strobe from the switch controller on the north edge starts a new slot, in
which the phase and frequency of the incoming source are recalled from the
phase cache. The registers are reached over an AHB-Lite slave on
``fabric_clk``, which is asynchronous to ``clk``. The top contains 16 instances
of the hardened tile ``pyxis_tile``, whose ports are also defined here because
the tile is timed and delivered on its own.

Arithmetic, the phase loop and the recall are defined in the Pyxis-TR Design
Specification. This document defines what is seen at the ports and registers,
with cycle numbering as in section 2 of that specification.

2. Conventions
==============

The budget of an input is the delay after the active edge of its clock at
which the input arrives at the pin. The budget of an output is the part of the
period that the logic outside the block needs after the pin. Both are applied
as input and output delays in ``func`` mode. No combinational path runs from
a timed input to an output at either level.

Samples are signed 8-bit values. Sample *k* of a stream bus sits in bits
8k+7 to 8k, and sample 0 is the earliest in time.

3. Top-Level Ports
==================

3.1 Parameters
--------------

The top has two parameters, which are left at their defaults in the delivered
design.

===============  =======  ==================================================
Parameter        Default  Meaning
===============  =======  ==================================================
``TAPS``         5        taps per interpolator output
``SCAN_CHAINS``  20       scan chains at the top, fabric chain included
===============  =======  ==================================================

3.2 Port List
-------------

The ports of ``pyxis_tr`` are listed in the following table. The west and east
ports are on the west and east edges, and every other port is on the north
edge.

=====================  ===  ===========  ============  ========  ==============================================
Port                   Dir  Width        Clock         Budget    Meaning
=====================  ===  ===========  ============  ========  ==============================================
``clk``                in   1                                    compute clock, 1.0625 GHz
``rst_n``              in   1            async                   compute reset, active low
``fabric_clk``         in   1                                    AHB-Lite clock, 400 MHz
``fabric_rst_n``       in   1            async                   fabric reset, active low
``west_valid``         in   1            ``clk``       420 ps    the block on the west buses is valid
``west_xi``            in   256          ``clk``       420 ps    block of 32 samples, X polarization, in phase
``west_xq``            in   256          ``clk``       420 ps    block of 32 samples, X polarization, quadrature
``west_yi``            in   256          ``clk``       420 ps    block of 32 samples, Y polarization, in phase
``west_yq``            in   256          ``clk``       420 ps    block of 32 samples, Y polarization, quadrature
``east_valid``         out  1            ``clk``       420 ps    the block on the east buses is valid
``east_xi``            out  256          ``clk``       420 ps    resampled block, XI
``east_xq``            out  256          ``clk``       420 ps    resampled block, XQ
``east_yi``            out  256          ``clk``       420 ps    resampled block, YI
``east_yq``            out  256          ``clk``       420 ps    resampled block, YQ
``east_slip``          out  1            ``clk``       420 ps    the block crossed a sample boundary or a
                                                                 range end (section 5.2)
``east_slip_code``     out  2            ``clk``       420 ps    kind of slip (section 5.2)
``east_slot_start``    out  1            ``clk``       420 ps    first block of a slot
``slot_strobe``        in   1            ``clk``       330 ps    start of a slot, one cycle high
``slot_frame``         in   1            ``clk``       330 ps    marks the strobe of slot 0, high with it
``hsel``               in   1            fabric_clk    1.25 ns   AHB-Lite slave select
``haddr``              in   12           fabric_clk    1.25 ns   byte address
``htrans``             in   2            fabric_clk    1.25 ns   transfer type
``hwrite``             in   1            fabric_clk    1.25 ns   1 for a write
``hsize``              in   3            fabric_clk    1.25 ns   transfer size, word only
``hburst``             in   3            fabric_clk    1.25 ns   ignored
``hprot``              in   4            fabric_clk    1.25 ns   ignored
``hmastlock``          in   1            fabric_clk    1.25 ns   ignored
``hready``             in   1            fabric_clk    1.25 ns   previous transfer complete
``hwdata``             in   32           fabric_clk    1.25 ns   write data
``hreadyout``          out  1            fabric_clk    1.25 ns   0 inserts a wait state
``hresp``              out  1            fabric_clk    1.25 ns   1 for ERROR
``hrdata``             out  32           fabric_clk    1.25 ns   read data
``scan_en``            in   1            static                  0 in ``func`` mode, 1 in ``shift`` mode
``scan_in``            in   SCAN_CHAINS  shift only                scan chain inputs
``scan_out``           out  SCAN_CHAINS  shift only                scan chain outputs, 0 before scan insertion
=====================  ===  ===========  ============  ========  ==============================================

The resets are asserted asynchronously and released through a 2-flop reset
synchronizer in their own domain (section 8). The scan ports are timed only in
``shift`` mode, with both clocks at 10 ns and budgets set in the shift-mode
constraints.

``east_slip``, ``east_slip_code`` and ``east_slot_start`` are 0 whenever
``east_valid`` is 0. While ``east_valid`` is 0 after a valid block, the east
sample buses hold the samples of the last valid block. From reset until the
first valid block arrives, every east output is 0.

4. Tile Ports
=============

The ports of ``pyxis_tile`` are listed in the following table. Every signal
pin is on the edge that faces the spine. The tile has one clock, ``clk``, and
one scan chain.

================  ===  =====  ==========  ==========  ========================================================
Port              Dir  Width  Clock       Budget      Meaning
================  ===  =====  ==========  ==========  ========================================================
``clk``           in   1                              compute clock
``rst_n``         in   1      ``clk``     550 ps      synchronous reset, active low, from the top's
                                                      synchronized compute reset
``win_valid``     in   1      ``clk``     550 ps      the window belongs to a valid block
``win_samples``   in   96     ``clk``     550 ps      window w[0] to w[TAPS + 6], sample w in bits 8w+7 to 8w
``win_phase``     in   6      ``clk``     330 ps      coefficient select f of the same block
``win_preamble``  in   1      ``clk``     330 ps      the block is a preamble block
``res_valid``     out  1      ``clk``     600 ps      ``res_samples`` belong to a valid block
``res_samples``   out  64     ``clk``     600 ps      outputs y_0 to y_7, output m in bits 8m+7 to 8m
``ted_valid``     out  1      ``clk``     600 ps      ``ted_error`` belongs to a valid preamble block
``ted_error``     out  19     ``clk``     600 ps      Gardner partial sum, signed
``scan_en``       in   1      static                  scan enable, also the test enable of the clock gates
``scan_in``       in   1      shift only              scan chain input
``scan_out``      out  1      shift only              scan chain output, 0 before scan insertion
================  ===  =====  ==========  ==========  ========================================================

The width of ``win_samples`` is 8 (``TAPS`` + 7) bits, 96 for five taps. The
window, phase, preamble and valid inputs of one block are captured together at
one edge *k* (edge c + 2 of block c at the top). ``res_valid`` and
``res_samples`` change at edge k + 2, and ``ted_valid`` and ``ted_error`` at
edge k + 3. Every output comes straight from a flop. While a block is not
valid, the result and Gardner registers hold their last values, and
``res_valid`` and ``ted_valid`` are 0.

``rst_n`` is registered once on entry. The tile takes its reset values (all 0)
at the edge after the one at which ``rst_n`` is first sampled low, and leaves
reset one edge after ``rst_n`` is first sampled high.

5. Data and Slot Timing
=======================

5.1 Data Path
-------------

A block driven on the west port in cycle c - 1 is captured at edge *c* and
presented on the east port at edge c + 6, whatever the traffic, the slot
strobes and the register accesses. A block driven in cycle c - 1 is valid
when ``west_valid`` and ``LANE_EN`` are both 1 in that cycle. Invalid blocks
may be driven at any time and leave as blocks with ``east_valid`` at 0.

5.2 Slip Codes
--------------

A block that crossed a sample boundary or a range end leaves with
``east_slip`` at 1 and one of the codes in the following table. The conditions
are given in section 4.2 of the specification.

====  ==========================================================
Code  Meaning
====  ==========================================================
0     window advanced by one sample
1     window retarded by one sample
2     range end at 0, phase moved up by 2 samples, symbol dropped
3     range end at 16, phase moved down by 2 samples, symbol repeated
====  ==========================================================

5.3 Slot Strobe and Recall
--------------------------

``slot_strobe`` is high for one cycle per slot, and ``slot_frame`` is high
with the strobe of slot 0. A strobe driven in cycle s - 1 is captured at edge
*s*. If no other strobe was accepted in the 7 cycles before, it is accepted in
cycle *s* and runs through the sequence in the following table.

======  ==============================================================================
Edge    Event
======  ==============================================================================
s       strobe and frame captured, strobe accepted, recall window opens
s + 1   slot pointer steps (0 with ``slot_frame``), incoming source read from the
        schedule
s + 2   incoming entry read from the cache
s + 3   elapsed cycles computed
s + 4   projection computed
s + 5   slot start, in which the accumulator loads or continues, the outgoing source is
        written back and the current-source register loads the incoming source
s + 6   window registers use the new phase (recall-to-apply 6 cycles, limit 7)
s + 10  the first block of the slot is presented with ``east_slot_start``
======  ==============================================================================

The recall window covers cycles s to s + 4. A register access can be applied
again from cycle s + 5, so it lands after the write-back.

The first block of the slot is block s + 4, the block driven on the west port
4 cycles after the strobe. Every accepted strobe whose block s + 4 is valid
produces exactly one block with ``east_slot_start``, including a strobe whose
incoming source equals the outgoing one. When block s + 4 is not valid, no
block carries it. Whether the slot start loads the recalled entry or continues, and
whether a write-back is made, is given in section 6.2 of the specification.
The first accepted strobe with ``slot_frame`` after a compute reset loads the
entry of the source in schedule slot 0 and makes no write-back.

Strobes must be at least 8 cycles apart. The outcome of closer strobes is given
in section 9.

6. Registers
============

6.1 Register Map
----------------

The registers are 32-bit words in the compute domain. They are listed in the
following table, with the value that a read returns after a compute reset.

=================  ===============  =======  ===============  ===========================================
Address            Name             Access   Reset value      Content
=================  ===============  =======  ===============  ===========================================
0x000              ``ID``           RO       0x50595452       block identifier
0x004              ``CTRL``         RW       0x00000001       lane enable
0x008              ``LOOP``         RW       0x0040120A       loop gains and preamble length
0x00C              ``STATUS``       RO, W1C  0x00000000       strobe error, frame lock, current source
0x010              ``LIVE``         RO       0x00000200       phase and frequency of the timing loop
0x100 + 4i         ``SCHEDULE[i]``  RW       i                source of slot i, i = 0 to 31
0x200 + 8i         ``ENTRY[i]``     RW       0x00000000       stored phase and frequency of source i
0x204 + 8i         ``STAMP[i]``     RO       0x00000000       stamp of entry i
=================  ===============  =======  ===============  ===========================================

Every other address in the 4 KB space is unmapped. An unmapped word reads 0
and ignores writes, with an OKAY response. Unused bits read 0, and writes to
them and to RO registers and fields are ignored.

6.2 Fields
----------

The fields of every register are given in the following table.

===============  =====  ====================  =======  =======  ========================================================
Register         Bits   Field                 Access   Reset    Meaning
===============  =====  ====================  =======  =======  ========================================================
``ID``           31:0   ``ID``                RO       fixed    0x50595452, ASCII "PYTR"
``CTRL``         0      ``LANE_EN``           RW       1        0 marks every block invalid
``LOOP``         4:0    ``KP_SHIFT``          RW       10       proportional gain 2^-KP_SHIFT
``LOOP``         12:8   ``KI_SHIFT``          RW       18       integral gain 2^-KI_SHIFT
``LOOP``         23:16  ``PREAMBLE_LEN``      RW       64       preamble blocks per slot, 0 to 255
``STATUS``       0      ``STROBE_ERROR``      W1C      0        a strobe came less than 8 cycles after an
                                                                accepted strobe, sticky
``STATUS``       1      ``FRAME_LOCKED``      RO       0        a strobe with ``slot_frame`` has been accepted
                                                                since the compute reset
``STATUS``       2      ``CURRENT_VALID``     RO       0        the current-source register is valid
``STATUS``       12:8   ``CURRENT_SOURCE``    RO       0        source whose phase the accumulator holds
``STATUS``       20:16  ``SLOT_POINTER``      RO       0        current slot
``LIVE``         9:0    ``PHASE``             RO       0x200    A[24:15], integer and 6 fractional bits
``LIVE``         29:16  ``FREQ``              RO       0        frequency word F, signed
``SCHEDULE[i]``  4:0    ``SOURCE``            RW       i        source of slot i
``ENTRY[i]``     9:0    ``PHASE``             RW       0        stored phase P_e, 4.6 samples
``ENTRY[i]``     29:16  ``FREQ``              RW       0        stored frequency F_e, signed, 2^-21 sample per cycle
``STAMP[i]``     24:0   ``STAMP``             RO       0        cycle-counter value at the last write of entry i
===============  =====  ====================  =======  =======  ========================================================

``FRAME_LOCKED`` and ``CURRENT_VALID`` are both set by the first accepted
strobe with ``slot_frame``. No access is applied in its recall window, so they
always read alike. A read of ``LIVE`` returns the accumulator and frequency
word of the cycle in which the read is applied. Writing 1 to ``STROBE_ERROR``
clears it, and writing 0 leaves it.

A write to ``ENTRY[i]`` stores ``PHASE`` and ``FREQ`` and sets ``STAMP[i]`` to
the value of the cycle counter in the cycle in which the write is applied. A
recall of that entry at a slot start at edge *L* therefore loads the written
phase advanced by ``FREQ`` times (L - stamp) cycles. ``FREQ`` is stored as
written, but software must not leave -8,192 (0x2000) in an entry that can be
recalled, because the timing loop holds the frequency word within plus and
minus 8,191.

A write to ``LOOP`` or ``CTRL`` is used from the cycle after it is applied.
``PREAMBLE_LEN`` is read at each slot start, so a new length counts from the
next slot.

7. AHB-Lite Slave
=================

7.1 Transfers
-------------

A transfer is taken at a rising edge of ``fabric_clk`` when ``hsel``,
``htrans[1]`` and ``hready`` are all 1. ``hburst``, ``hprot`` and
``hmastlock`` are ignored, so every beat of a burst is a single transfer. IDLE
and BUSY transfers get a zero-wait OKAY response. ``hwdata`` is captured in the
first cycle of the data phase.

Every taken transfer is answered in one of the ways listed in the following
table.

==================================================  ===================  =====================================
Condition                                           Response             Effect
==================================================  ===================  =====================================
``hsize`` is not 3'b010 (word)                      ERROR                none
``haddr[1:0]`` is not 0                             ERROR                none
compute domain in reset, as seen on ``fabric_clk``  ERROR                none
compute reset before the access is acknowledged     ERROR                none that outlasts the reset
otherwise                                           OKAY after wait      access applied once in the compute
                                                    states               domain
==================================================  ===================  =====================================

The slave sees the compute reset through a 2-flop synchronizer on
``fabric_clk``, from the second or third ``fabric_clk`` edge after ``rst_n``
falls. A transfer whose access was applied and acknowledged before the reset
can still end with OKAY in that time, and the reset then clears what it wrote.

ERROR is the standard two-cycle response. In its first cycle ``hreadyout`` is
0 and ``hresp`` is 1, and in its second cycle both are 1. For an OKAY read,
``hrdata`` is valid in the last cycle of the data phase, the cycle in which
``hreadyout`` returns to 1. Read data is sampled in the compute cycle in which
the access is applied.

7.2 Handshake and Wait States
-----------------------------

The slave reaches the compute domain through a four-phase request and
acknowledge handshake, with both signals passed through 2-flop synchronizers.
The address, direction and write data are held in registers that load only
while neither the request nor the synchronized acknowledge is high, so they
stay stable while the compute domain uses them. The compute domain applies the
access in one cycle outside the recall window, which is the strobe-accepting
cycle and the 4 cycles after it. An access that arrives in the window waits
until the window closes. Only one access is in flight at a time.

The data phase holds ``hreadyout`` at 0 until the acknowledge returns, so the
number of wait states is not fixed. It depends on the phase of the two clocks
and on the slot strobes. Its upper bound is derived in the following table,
with T_f = 2.5 ns and T_c = 0.941 ns, for a transfer whose address phase is
taken at fabric edge F. The figures in parentheses apply when no strobe is
accepted while the access waits.

===========================================================  =============================
Step                                                         Latest
===========================================================  =============================
write data captured, then request raised                     edge F + 2, 5.0 ns
request synchronized into the compute domain                 + 3 T_c, 7.8 ns
request captured in the compute domain                       + 1 T_c, 8.8 ns
recall window closed                                         + 5 T_c, 13.5 ns (8.8 ns)
access applied and acknowledge raised                        + 1 T_c, 14.4 ns (9.7 ns)
acknowledge synchronized, 2 or 3 fabric edges                edge F + 8 (F + 6)
transfer complete, ``hreadyout`` at 1                        edge F + 9 (F + 7)
===========================================================  =============================

The data phase therefore ends by edge F + 10, with at most 9 wait states, and
by edge F + 8, with 6 or 7 wait states, when no strobe intervenes. A transfer
whose address phase falls in the last cycle of the previous transfer waits up
to 3 more fabric cycles for the previous acknowledge to return, so no transfer
has more than 12 wait states before OKAY. A transfer that a compute reset cuts
ends with ERROR after at most 14 cycles with ``hreadyout`` at 0, the first
cycle of ERROR included. With strobes at the minimum spacing of 8 cycles,
3 cycles in every 8 remain for accesses, so the bound holds for every legal
strobe sequence.

8. Resets
=========

8.1 Minimum Lengths
-------------------

Both resets must be held low for at least the lengths in the following table,
with both clocks running. They can be asserted in any order and at any time.

==================  =======  =========================================================
Reset               Minimum  Clears
==================  =======  =========================================================
``rst_n``           10 ns    the compute domain, and the fabric side's view of the
                             compute reset for at least 4 fabric cycles
``fabric_rst_n``    20 ns    the AHB-Lite slave and the request and acknowledge
                             of a transfer in flight
==================  =======  =========================================================

8.2 Effect and Release
----------------------

The state that each reset alone leaves, and the first edge at which the domain
takes requests again, are given in the following table. Edges are counted from
the rising edge of the reset input. When the reset input is driven from its own
clock like any other input and rises in cycle *n*, the first edge that takes a
request is n + 3.

==================  ==================================================  ======================================
Reset               State during and after it                           First request taken
==================  ==================================================  ======================================
``rst_n``           accumulator 8.0 samples, F = 0, cache all 0,        block or strobe captured at the third
                    schedule slot i = source i, pointer 0, current      or fourth ``clk`` edge, and AHB-Lite
                    source not valid, registers at reset values, east   transfer free of reset ERROR from the
                    outputs 0, fabric domain running and answering      sixth ``fabric_clk`` edge
                    ERROR
``fabric_rst_n``    AHB-Lite slave idle with ``hreadyout`` 1 and        transfer taken at the third or fourth
                    ``hresp`` 0, compute domain, traffic, recall and    ``fabric_clk`` edge
                    register contents unaffected
==================  ==================================================  ======================================

A compute reset takes effect at the first ``clk`` edge after ``rst_n`` falls,
and a fabric reset at the first ``fabric_clk`` edge after ``fabric_rst_n``
falls. Blocks and strobes that arrive before the compute domain takes requests
again are lost, and such a strobe does not set ``STROBE_ERROR``. After a
compute reset, strobes start slots but recall nothing until the first strobe
with ``slot_frame``, which realigns the slot pointer with the switch.

A transfer whose address phase falls while the fabric domain is in reset is
not taken. The slave gives it OKAY without wait states and it has no effect, so
a master must not start a transfer before the edge given in the table.

9. Requests That Meet
=====================

Requests can meet on one address or resource in the cases listed in the
following table, which gives the outcome of each. Where the order of two
requests is decided by the handshake or the strobe timing, the outcome is the
one that the stated order gives, and no other.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to ``ENTRY[i]`` applied before the strobe-accepting cycle of a
       slot that recalls source *i*
     - The recall loads the written values, projected from the stamp of the
       write.
   * - Write to ``ENTRY[i]`` that arrives in a recall window
     - The write waits and is applied in cycle s + 5 or later, after the
       recall read and the write-back. The recall used the old content. If *i* is the
       outgoing source, the write replaces the written-back values and
       stamp.
   * - Write to the entry of the current source during its slot
     - The entry takes the written values and stamp, and is marked as written
       by software. The write-back at the end of the slot is skipped. When the
       source is next scheduled, even in the very next slot, it is loaded from
       the cache. The mark is cleared at every slot start.
   * - Write to ``ENTRY[i]`` while no strobe with ``slot_frame`` has been
       accepted since the compute reset
     - The entry takes the written values and stamp. No write-back is made
       until the current source is valid, so the values wait for their recall.
   * - Read of ``ENTRY[i]`` or ``STAMP[i]`` that arrives in a recall window
     - The read waits and returns the content after the write-back. A
       written-back stamp is the counter value of cycle s + 4.
   * - Write to ``SCHEDULE[j]`` for the slot in progress
     - The current source, its write-back and the same-source test are not
       affected, because they use the current-source register. The new source
       is used the next time slot *j* is entered.
   * - Write to ``SCHEDULE[j]`` for a later slot, applied before the
       strobe-accepting cycle that enters slot *j*
     - The recall reads the new source.
   * - Write to ``SCHEDULE[j]`` that arrives in the recall window of the strobe
       that enters slot *j*
     - The write waits until the window closes. The recall read the old
       source, and the new one is used the next time slot *j* is entered.
   * - Write of 1 to ``STROBE_ERROR`` and an ignored strobe
     - An ignored strobe in cycle s + 5, s + 6 or s + 7 can meet a write of 1
       applied in the same cycle. The set wins, and the flag reads 1.
   * - Two accesses
     - The slave carries one access at a time, so accesses are applied in
       AHB-Lite order.
   * - Strobes exactly 8 cycles apart
     - Both are accepted, and each runs its whole recall and write-back.
       Accesses are applied in the 3 cycles between the windows (section 7.2).
   * - Strobe 1 to 7 cycles after an accepted strobe
     - Ignored, with or without ``slot_frame``. ``STROBE_ERROR`` is set. The
       pointer does not step, no slot starts and no ``east_slot_start``
       follows. The recall of the accepted strobe is not disturbed.
   * - Strobe while the compute domain is in reset or before it takes requests
       again
     - Lost, with no flag. The pointer realigns at the next strobe with
       ``slot_frame``.
   * - AHB-Lite transfer while the compute domain is in reset
     - ERROR, and nothing is applied.
   * - Compute reset while a transfer waits for its acknowledge
     - The transfer ends with ERROR. A transfer whose acknowledge was raised
       before the reset can still end with OKAY (section 7.1). Either way the
       compute domain leaves reset in its reset state.
   * - AHB-Lite transfer while the fabric domain is in reset
     - Not taken, OKAY without wait states, no effect.
   * - Fabric reset in any cycle of a write handshake
     - The write is applied exactly once with its own address and data, or not
       at all. The transfer is abandoned, and the first transfer after the
       fabric domain takes requests again completes normally.
   * - Fabric reset in any cycle of a read handshake
     - The read is abandoned and changes nothing.
   * - Both resets together
     - Both domains take their reset states. Each takes requests again as in
       section 8.2, and AHB-Lite transfers get ERROR until the compute domain
       is out of reset as seen on ``fabric_clk``.
