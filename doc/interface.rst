========================
Coupeville-SXB interface
========================

This is what the crossbar shows at its pins and on its configuration ring.
The behaviour behind it, the pipeline and the budgets derived from these
figures are in the specification.

Top-level ports
===============

Indices i and j run from 0 to 3 (initiators and targets). Budgets are the
external input or output delay, counted from the mean clock arrival at the
port registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (the clocks by
``BUFx4_ASAP7_75t_R``), and outputs drive 10 fF, or 20 fF on the ``tgt*``
and ``fault_*`` ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 0.9375 ns
     - south
     -
   * - ``ring_clk``
     - in
     - 1
     - 5 ns
     - south
     -
   * - ``sns_clk``
     - in
     - 1
     - 20 ns
     - south
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Asserted asynchronously, released on ``clk``. Paths bounded to one
       fabric period.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Asserted asynchronously, released on ``ring_clk``. Paths bounded to one
       ring period. At power-up asserted together with ``rst_n`` for at least
       four ``ring_clk`` cycles. Packets on ``ring_in`` at the first two
       ``ring_clk`` edges after ``ring_rst_n`` rises are ignored without an
       answer. From the third edge on they are handled normally.

Initiator and target ports
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``ini<i>_valid``
     - in
     - 1
     - ``clk``
     - west
     - 375 ps
   * - ``ini<i>_hdr``
     - in
     - 16
     - ``clk``
     - west
     - 375 ps
   * - ``ini<i>_data``
     - in
     - 256
     - ``clk``
     - west
     - 375 ps
   * - ``ini<i>_ecc``
     - in
     - 32
     - ``clk``
     - west
     - 375 ps
   * - ``ini<i>_credit``
     - out
     - 1
     - ``clk``
     - west
     - 375 ps
   * - ``tgt<j>_valid``
     - out
     - 1
     - ``clk``
     - east
     - 470 ps
   * - ``tgt<j>_hdr``
     - out
     - 16
     - ``clk``
     - east
     - 470 ps
   * - ``tgt<j>_data``
     - out
     - 256
     - ``clk``
     - east
     - 470 ps
   * - ``tgt<j>_ecc``
     - out
     - 32
     - ``clk``
     - east
     - 470 ps
   * - ``tgt<j>_ready``
     - out
     - 1
     - ``clk``
     - east
     - 470 ps
   * - ``tgt<j>_credit``
     - in
     - 1
     - ``clk``
     - east
     - 470 ps

Feedthrough, fault and ring ports
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``npu_rd_in``
     - in
     - 288
     - ``clk``
     - north
     - 420 ps
   * - ``npu_rd_out``
     - out
     - 288
     - ``clk``
     - south
     - 420 ps
   * - ``fault_alarm``
     - out
     - 1
     - ``clk``
     - south
     - 515 ps
   * - ``fault_status``
     - out
     - 5
     - ``clk``
     - south
     - 515 ps
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1, 1
     - ``ring_clk``
     - south
     - 2.25 ns
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ``ring_clk``
     - south
     - 2.25 ns
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1, 1, 1
     - ``ring_clk``
     - south
     - 2.25 ns
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 16, 32
     - ``ring_clk``
     - south
     - 2.25 ns

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``, scan
     - south
     - Half the fabric period in ``func`` (both held low there), 3 ns (30% of
       10 ns) in ``shift``.
   * - ``scan_in``
     - in
     - 58
     - scan
     - south
     - 3 ns in ``shift``
   * - ``scan_out``
     - out
     - 58
     - scan
     - south
     - 3 ns in ``shift``

Chains 5 to 0 belong to the top, 9 to 6 to the safety partition and
12k+21 to 12k+10 to slice k. One chain of each level is on ``ring_clk`` and the
others are on ``clk``.

Lanes and header
================

Lane k (k = 0 to 3) of a port is switched by slice k and consists of these
bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Lane
     - ``data``
     - ``ecc``
     - ``hdr``
   * - 0
     - ``[63:0]``
     - ``[7:0]``
     - ``[3:0]``
   * - 1
     - ``[127:64]``
     - ``[15:8]``
     - ``[7:4]``
   * - 2
     - ``[191:128]``
     - ``[23:16]``
     - ``[11:8]``
   * - 3
     - ``[255:192]``
     - ``[31:24]``
     - ``[15:12]``

Inside the design a lane is the 76-bit word ``{hdr nibble, ecc byte, data}``,
with the header nibble in bits 75:72, the ECC byte in 71:64 and the data in
63:0. Test patterns and the compared word use the same order.

The destination index ``hdr[15:10]`` (0 to 63) selects the route table entry,
and all four slices receive it. ``hdr[9:0]`` is not interpreted. The whole beat,
header and ECC included, reaches the target unchanged.

Link protocol
=============

Each link is a valid/credit link on ``clk``. A sender may drive a beat (valid
high with its fields) only while it holds a credit, and each beat spends one.
The receiver returns credits one per cycle as single-cycle pulses, and pulses
may come in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Link
     - Rules
   * - Initiator i
     - The initiator sends on ``ini<i>_valid`` while it holds a credit. The
       crossbar returns one credit per beat on ``ini<i>_credit``. An initiator
       holds at most 8 credits.
   * - Target j
     - The crossbar raises ``tgt<j>_valid`` only while it holds a credit for
       target j. The target returns credits on ``tgt<j>_credit``, and only while
       ``tgt<j>_ready`` is high. It advertises N credits by returning N pulses
       after ready rises. For full rate N must be at least 5+T, where T is the
       target's cycles from a beat on its pins to the credit on its pins, and N
       must not exceed 16.
   * - Data pins
     - ``tgt<j>_hdr``, ``tgt<j>_data`` and ``tgt<j>_ecc`` are meaningful only in a
       cycle in which ``tgt<j>_valid`` is high. In other cycles they show the
       egress register, which may hold a test beat.

Credit restart
--------------

After each fabric reset both ends of each link start with no credits, and
the link restarts as follows.

1. ``rst_n`` rises. ``ini<i>_credit``, ``tgt<j>_valid`` and ``tgt<j>_ready`` have been
   low throughout the reset, and nothing was captured from ``ini<i>_valid`` or
   ``tgt<j>_credit``.
2. Software writes the route entries it needs and then sets ``link_enable``
   (node 0, ``LINK`` bit 0), after all initiators are out of reset. A
   ``LINK`` write that node 0 accepted before the fabric reset ended
   completes but leaves ``link_enable`` clear, which ``STATUS`` [2] shows, and
   software writes ``LINK`` again.
3. Each ``tgt<j>_ready`` rises and stays high until the next fabric reset.
   Three cycles later each ``ini<i>_credit`` pulses in 8 consecutive cycles.
4. Each target returns its advertised credits, and traffic can start.

A credit pulse on ``tgt<j>_credit`` while ``tgt<j>_ready`` is low breaks the
protocol. During the fabric reset it is not captured, and at other times
its outcome is not specified.

Configuration ring
==================

Packet
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - A packet is present. Cycles without it are ignored.
   * - ``write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``ack``
     - 1
     - Set by the node that performed the access. Enters as 0 (``ring_in`` has
       no ack pin).
   * - ``addr``
     - 16
     - ``[15:12]`` node id, ``[11:0]`` register index (a word index).
   * - ``data``
     - 32
     - Write data, or read data once a node has answered.

The ring runs from ``ring_in`` through nodes 0, 6, 1, 5, 4, 3 and 2 to
``ring_out``, one ``ring_clk`` stage per node, and keeps the packet order. A
node whose id matches an unacknowledged packet performs the access, sets
``ack`` and, for a read, replaces ``data``. Any other packet passes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Node
     - Where
     - Holds
   * - 0
     - top (``top_ring_node``)
     - Route entries and link controls, the only steering configuration
   * - 6
     - top (``top_sensor_if``)
     - Sensor configuration and readings
   * - 1
     - safety partition
     - Fault collector, injector, proven record and mismatch log
   * - 2 + k
     - slice k
     - Status counters only

A read of an index that a node does not have returns 0 with ack set, and a
write to it or to a read-only register is ignored with ack set. Reads are
never refused. A write that needs the fabric is refused (ack = 0) while the
node's previous fabric command is in flight, and the host retries it.

For example, writing route entry 5 with the codeword 0x0982 (valid, target 2)
sends ``valid`` = 1, ``write`` = 1, ``addr`` = 0x0002 and ``data`` = 0x0982_0005,
which returns with ``ack`` = 1. Reading slice 1's status sends ``write`` = 0 and
``addr`` = 0x3001.

Register access types
---------------------

Each register lives on the ring side and is cleared by the ring reset, except
where its domain says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Domain
     - Meaning
   * - ring
     - Held in the ring domain only.
   * - fabric command
     - A write is handed to the fabric by the four-phase handshake, and the
       node is busy until the fabric has applied it. The state it sets lives in
       the fabric and is cleared by ``rst_n``. A read of an RW register returns
       the ring-side copy of the last value written. A W register reads 0.
   * - fabric snapshot
     - A read returns a copy of fabric state refreshed continuously, at most
       9 ring cycles old when the node answers. The ring reset clears the copy
       in nodes 1 to 5 until the next refresh, at most 8 ring cycles after
       ``ring_rst_n`` rises.

Each node has ``ID`` at index 0x000, read-only, equal to 0x5358_0000 plus the
node id.

Node 0, steering configuration
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 50 8 14

   * - Index
     - Name
     - Access
     - Fields
     - Reset
     - Domain
   * - 0x001
     - ``LINK``
     - RW
     - [0] ``link_enable``, set-only (a 0 is ignored, ``rst_n`` clears it).
       [1] ``inject_enable``. A read returns the last value written, with [8]
       set while a command is in flight. A write accepted before a fabric
       reset ended never sets ``link_enable`` (see Credit restart).
     - 0
     - fabric command
   * - 0x002
     - ``ROUTE``
     - W
     - [5:0] entry index, [28:16] codeword. Written to both copies of all
       slices.
     -
     - fabric command
   * - 0x003
     - ``STATUS``
     - R
     - [0] a command is in flight, [1] the fabric reset is active
       (synchronized), [2] ``link_enable`` as the fabric holds it. Each bit
       follows its source through a synchronizer and is not cleared by the
       ring reset.
     -
     - fabric snapshot

Node 6, sensor
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 48 8 12

   * - Index
     - Name
     - Access
     - Fields
     - Reset
     - Domain
   * - 0x001
     - ``SENSOR_CFG``
     - RW
     - [15:0] configuration, [0] enables readings. A write is passed to the
       macro, which samples it on ``ring_clk``. When ``rst_n`` and
       ``ring_rst_n`` are asserted together for at least four ``ring_clk``
       cycles, the macro is written with 0. After a shorter overlap it may
       keep its configuration. A ring reset alone leaves the macro's
       configuration as it is.
     - 0
     - ring
   * - 0x002
     - ``SENSOR_READING``
     - R
     - [9:0] voltage code, [19:10] temperature code, [31:24] readings captured
       (wraps)
     - 0
     - ring

Node 1, safety partition
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 48 8 12

   * - Index
     - Name
     - Access
     - Fields
     - Reset
     - Domain
   * - 0x001
     - ``FAULT_STATUS``
     - R
     - [4:0] sticky fault bits
     - 0
     - fabric snapshot
   * - 0x002
     - ``FAULT_MASK``
     - RW
     - [4:0] a 1 keeps that bit out of ``fault_alarm``
     - 0
     - fabric command
   * - 0x003
     - ``FAULT_CLEAR``
     - W
     - [4:0] a 1 clears that status bit
     -
     - fabric command
   * - 0x004
     - ``PATTERN_DATA0``
     - RW
     - [27:0] pattern bits [27:0]
     - 0
     - ring
   * - 0x005
     - ``PATTERN_DATA1``
     - RW
     - [27:0] pattern bits [55:28]
     - 0
     - ring
   * - 0x006
     - ``PATTERN_DATA2``
     - RW
     - [27:0] pattern bits [83:56]
     - 0
     - ring
   * - 0x007
     - ``PATTERN_WRITE``
     - W
     - [5:0] entry index. Writes ``PATTERN_DATA0`` to ``PATTERN_DATA2`` into that
       pattern entry.
     -
     - fabric command
   * - 0x008
     - ``INJECT``
     - W
     - [5:0] pattern index, [6] ``flip_enable``, [7] ``flip_extra_enable``,
       [16:8] ``flip_index``, [25:17] ``flip_extra_index``. Issues one test beat
       and sets the flip settings, which stay until the next ``INJECT``.
     -
     - fabric command
   * - 0x009
     - ``INJECT_AUTO``
     - RW
     - [0] enable, [15:8] interval in fabric cycles (below 8 acts as 8). Issues
       test beats with the last ``INJECT``'s flip settings while the pattern index
       walks from 0 up and wraps after 63. A write restarts the walk at 0 and
       the interval, so its first beat goes as soon as no window is open. The
       interval counts from the previous test beat, ``INJECT`` beats included.
       A waiting ``INJECT`` issues its beat before the next automatic one. A
       beat is never issued while the previous one's window is open, so a
       short interval gives one beat per window.
     - 0
     - fabric command
   * - 0x00A
     - ``INJECT_STATUS``
     - R
     - [7:0] test beats issued, [15:8] proofs (a bit proven twice counts
       twice), [23:16] self-test failures
       (all wrap), [24] a test beat is in flight
     - 0
     - fabric snapshot
   * - 0x00B
     - ``PROVEN_SELECT``
     - W
     - [3:0] word w (0 to 10). Copies proven bits [32w+31:32w] to
       ``PROVEN_DATA``.
     -
     - fabric command
   * - 0x00C
     - ``PROVEN_DATA``
     - R
     - The copied word. Bits above 336 read 0.
     - 0
     - ring
   * - 0x00D
     - ``LOG_CTRL``
     - W
     - [0] swap the log buffers
     -
     - fabric command
   * - 0x00E
     - ``LOG_STATUS``
     - R
     - [0] active buffer, [12:4] records in buffer 0, [24:16] records in
       buffer 1, [31] a record was dropped because the active buffer was full
       (cleared by a swap)
     - 0
     - fabric snapshot
   * - 0x00F
     - ``LOG_SELECT``
     - W
     - [7:0] record index. Reads that record of the inactive buffer into
       ``LOG_DATA0`` to ``LOG_DATA3``.
     -
     - fabric command
   * - 0x010 to 0x013
     - ``LOG_DATA0`` to ``LOG_DATA3``
     - R
     - Record bits [31:0], [63:32], [95:64] and [127:96]
     - 0
     - ring
   * - 0x014
     - ``NODE_STATUS``
     - R
     - [0] a fabric command is in flight
     - 0
     - ring

``PROVEN_DATA`` and ``LOG_DATA0`` to ``LOG_DATA3`` are valid once ``NODE_STATUS``
bit 0 has cleared after the select command. An ``INJECT`` issues its beat only
when no test beat is in flight, and the node stays busy until then.

Nodes 2 to 5, slices
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 50 8 14

   * - Index
     - Name
     - Access
     - Fields
     - Reset
     - Domain
   * - 0x001
     - ``STATUS``
     - R
     - Counts, each 8 bits and wrapping: [7:0] entries whose corrected word
       the primary's scrubber wrote back (a wrong ``cw[12]`` alone counts, and
       a write-back cancelled by a configuration write does not), [15:8]
       cycles with a route error in the primary,
       [23:16] cycles with ``cmp_flag`` set, [31:24] cycles with a credit error in
       the primary. The counters are cleared by ``rst_n``.
     - 0
     - fabric snapshot

Nothing in a slice node changes the slice's decisions.

Route table entry and SEC-DED code
==================================

A route entry is a 13-bit codeword ``cw[12:0]`` whose low byte is the route
byte ``d[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - ``cw[7]`` (``d7``)
     - Entry valid
   * - ``cw[6:2]``
     - Must be zero, ignored
   * - ``cw[1:0]``
     - Target
   * - ``cw[8]``
     - ``d0 ^ d1 ^ d3 ^ d4 ^ d6``
   * - ``cw[9]``
     - ``d0 ^ d2 ^ d3 ^ d5 ^ d6``
   * - ``cw[10]``
     - ``d1 ^ d2 ^ d3 ^ d7``
   * - ``cw[11]``
     - ``d4 ^ d5 ^ d6 ^ d7``
   * - ``cw[12]``
     - XOR of ``cw[11:0]``, so the 13 bits have even parity

This is a Hamming code with an overall parity bit. In Hamming positions the
check bits ``cw[8]`` to ``cw[11]`` sit at 1, 2, 4 and 8 and the data bits
``d0`` to ``d7`` at 3, 5, 6, 7, 9, 10, 11 and 12. The decoder recomputes the four
check bits from the data and XORs them with ``cw[11:8]`` to get the syndrome
``s`` (``s[0]`` from ``cw[8]``), and takes ``p`` as the XOR of all 13 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Outcome
   * - s = 0, p = 0
     - Clean
   * - s = 0, p = 1
     - ``cw[12]`` is wrong. The data is good.
   * - s = 1 to 12, p = 1
     - Single error at position s, corrected
   * - s = 13 to 15, p = 1
     - Names no bit. Uncorrectable.
   * - s not 0, p = 0
     - Double error. Uncorrectable.

An entry is used for routing only when it decodes to a correctable codeword
with the valid bit set. All zeros is a clean codeword with the valid bit low,
which is what the fabric reset leaves.

Worked example
--------------

Route byte 0x82 is an entry that is valid (``d7`` = 1) and points to target 2
(``d1`` = 1, ``d0`` = 0). The other data bits are 0.

* ``cw[8]`` = d0 ^ d1 ^ d3 ^ d4 ^ d6 = 0 ^ 1 ^ 0 ^ 0 ^ 0 = 1
* ``cw[9]`` = d0 ^ d2 ^ d3 ^ d5 ^ d6 = 0
* ``cw[10]`` = d1 ^ d2 ^ d3 ^ d7 = 1 ^ 1 = 0
* ``cw[11]`` = d4 ^ d5 ^ d6 ^ d7 = 1
* ``cw[12]`` = parity of ``cw[11:0]``, which holds four ones, = 0

The codeword is 0_1001_1000_0010, or 0x0982.

If ``d1`` (``cw[1]``) flips, the stored word is 0x0980. The recomputed check bits
``{c3, c2, c1, c0}`` are 1100 and the stored ones 1001, so s = 0101 = 5 with
p = 1. Position 5 is ``d1``, which is corrected, and the beat still goes to
target 2. If ``d7`` flips as well (0x0900), s = 9 and p = 0, so the entry is
uncorrectable and a beat that uses it is dropped and reported.

Compared word
=============

Both copies of a slice present the same 337-bit word to the comparator.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Content (j = target, i = initiator)
   * - ``[78j+75:78j]``
     - Egress lane of target j, in lane order
   * - ``[78j+76]``
     - Egress valid of target j (traffic or test beat)
   * - ``[78j+77]``
     - Egress test tag of target j
   * - ``[312+5j+i]``
     - Registered grant of initiator i to target j
   * - ``[312+5j+4]``
     - Registered test grant to target j
   * - ``[332+i]``
     - Credit output to initiator i
   * - ``[336]``
     - ``route_error`` pulse

Target j's group is ``[78j+77:78j]``. Its lane bits are compared only in a cycle
in which either copy's egress valid for j is set, the shadow's valid taken
after the flips. For example, bit 17 is data bit 17 of target 0's lane, bit
155 is target 1's test tag and bit 318 is the grant of initiator 1 to target 1.

Each slice drives ``cmp_flag`` from its register one cycle after the compare.
``cmp_exact``, ``cmp_test`` and ``cmp_syndrome`` pass a second register and
follow two cycles after the compare, one cycle behind the flag of the same
compare. The safety partition registers the flag twice, so its collector and
injector take the four outputs of one compare together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Meaning
   * - ``cmp_flag``
     - Any difference
   * - ``cmp_exact``
     - The difference is exactly the announced flip, and a flip was applied
   * - ``cmp_test``
     - An announced flip was applied (the tagged cycle)
   * - ``cmp_syndrome[3:0]``
     - Bit j set when target j's group differs
   * - ``cmp_syndrome[4]``
     - Some grant or test grant differs
   * - ``cmp_syndrome[5]``
     - Some credit output or ``route_error`` differs
   * - ``cmp_syndrome[21:6]``
     - 16-bit fold of the difference. Fold bit b is the XOR of difference bits
       b, b+16, b+32 and so on up to 336.

The difference is taken after the lane mask and the flips. Both flips act only
in the compare cycle of a test beat, the cycle in which one of the shadow's
test tags (bits 77, 155, 233 and 311) is set. The announced flip inverts bit
``flip_index`` of the shadow's word when ``flip_enable`` is set, and makes the
cycle tagged. The extra flip inverts bit ``flip_extra_index`` when
``flip_extra_enable`` is set, whether or not the announced flip is. An index
above 336 flips nothing. With ``flip_enable`` set the cycle is still tagged,
so the window ends as a self-test failure.

Slice partition ports
=====================

The slice partition ``sxb_slice`` is handed over on its own. Its ports are on
``clk``, except ``ring_rst_n`` and the ring packet ports, which are on
``ring_clk``. In the bundled buses initiator i is at ``in_valid[i]``,
``in_dest[6i+5:6i]`` (carrying its ``hdr[15:10]``), ``in_lane[76i+75:76i]``
and ``ini_credit[i]``, and target j at ``in_tgt_credit[j]``, ``out_valid[j]``
and ``out_lane[76j+75:76j]``. Each lane is in the order given under Lanes and
header.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - Fabric and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - Fabric and ring resets, active low, taken synchronously
   * - ``slice_id``
     - in
     - 2
     - k for slice k, which makes the ring node id 2 + k
   * - ``in_valid``, ``in_dest``, ``in_lane``
     - in
     - 4, 24, 304
     - Initiator beats (valid, destination index and lane)
   * - ``in_tgt_credit``
     - in
     - 4
     - Target credit pulses
   * - ``cfg_rt_we``, ``cfg_rt_addr``, ``cfg_rt_data``
     - in
     - 1, 6, 13
     - Route entry write (entry index and raw codeword) to both copies
   * - ``link_enable``, ``inject_enable``
     - in
     - 1, 1
     - Node 0's ``LINK`` bits as the fabric holds them
   * - ``test_valid``, ``test_initiator``, ``test_dest``, ``test_lane``
     - in
     - 1, 2, 6, 76
     - Test beat, valid for one cycle
   * - ``flip_enable``, ``flip_index``, ``flip_extra_enable``,
       ``flip_extra_index``
     - in
     - 1, 9, 1, 9
     - Flip settings, as under Compared word. They are registered in the
       slice, so a compare uses the settings on the pins in the cycle before
       it.
   * - ``out_valid``, ``out_lane``
     - out
     - 4, 304
     - Egress register. ``out_valid`` marks traffic beats only, and
       ``out_lane`` also shows test beats.
   * - ``ini_credit``
     - out
     - 4
     - Initiator credit pulses
   * - ``cmp_flag``, ``cmp_exact``, ``cmp_test``, ``cmp_syndrome``
     - out
     - 1, 1, 1, 22
     - Compare results, as under Compared word
   * - ``route_error``, ``credit_error``
     - out
     - 1, 1
     - The primary's error pulses (fault bits 2 and 4)
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_addr``,
       ``ring_in_data``
     - in
     - 1, 1, 1, 16, 32
     - Ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``,
       ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 1, 16, 32
     - Ring packet to the next node, one ``ring_clk`` stage later
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 12, 12
     - Scan, one chain per bit

A beat on ``in_valid`` in cycle 0 is on ``out_valid`` in cycle 4.

Fault bits
==========

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Bit
     - Fault
     - Set when
   * - 0
     - Lockstep mismatch
     - A slice shows a flag outside a tagged cycle, or a flag without
       ``cmp_exact`` in a tagged cycle
   * - 1
     - Self-test failure
     - The window of a test beat with the announced flip closes (every slice
       showed ``cmp_test``, or 64 cycles passed) and some slice showed
       ``cmp_test`` without a flag, or only some slices showed ``cmp_test``.
       No ``cmp_test`` from any slice counts as not delivered.
   * - 2
     - Route error
     - Some slice drops a beat for an invalid or uncorrectable route entry
   * - 3
     - Slice disagreement
     - The four slices differ in their valid or credit outputs
   * - 4
     - Credit error
     - Some slice drops a target credit beyond 16, or a beat that found its
       input buffer full

``fault_status[4:0]`` shows the sticky status bits whatever the mask, and
``fault_alarm`` is the OR of the unmasked ones. Both are registered in the
safety partition and cleared by ``rst_n``.

A lockstep mismatch sets ``fault_status[0]`` D+5 cycles after the primary beat
leaves its slice, where D is ``SHADOW_DELAY``. That is 6 cycles at D = 1, and
the requirement allows 7. A mismatch in a self-test cycle takes the same time.
A self-test failure found in the compare that closes the window sets
``fault_status[1]`` D+6 cycles after the test beat leaves its slice, one cycle
after bit 0 would be. When some slice never shows ``cmp_test``, bit 1 is set
3 cycles after the window's last cycle. Bits 2 and 4 are on ``fault_status``
6 cycles after the beat or target credit that causes them is on the pins.
Bit 3 is on it 5 cycles after the slices' registered outputs differ.

Mismatch log record
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[127:96]``
     - Fabric cycle count when the record was written (wraps). Its origin is
       not defined, and the difference between two records counts fabric
       cycles.
   * - ``[95:94]``
     - Zero
   * - ``[93]``
     - The mismatch fell in a tagged cycle
   * - ``[92]``
     - Real mismatch (always 1 in a written record)
   * - ``[91:88]``
     - Slice mask, bit k set when slice k showed the real mismatch
   * - ``[87:0]``
     - The four slices' ``cmp_syndrome``, slice k at ``[22k+21:22k]``

Records ``[63:0]`` and ``[127:64]`` are held in the low and high SRAM of the
buffer. The SRAMs are not cleared by any reset, so a record index at or above
the buffer's count returns stale data.

Injector pattern
================

A pattern entry is 84 bits, held in three ``fakeram7_64x28`` SRAMs, SRAM m
holding bits ``[28m+27:28m]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[75:0]``
     - Lane, ``{hdr nibble, ecc byte, data}``, sent to all four slices alike
   * - ``[81:76]``
     - Destination index
   * - ``[83:82]``
     - Initiator whose input slot the test beat borrows

Sensor pins and handshake
=========================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Pin
     - Dir
     - Width
     - Clock
     - Timing
   * - ``ring_clk``
     - in
     - 1
     -
     -
   * - ``cfg_we``
     - in
     - 1
     - ``ring_clk``
     - Setup 300 ps, hold 80 ps
   * - ``cfg_data``
     - in
     - 16
     - ``ring_clk``
     - Setup 300 ps, hold 80 ps. Sampled on the rising edge while ``cfg_we``
       is high.
   * - ``sns_clk``
     - in
     - 1
     -
     -
   * - ``rd_volt``, ``rd_temp``
     - out
     - 10, 10
     - ``sns_clk``
     - Valid 600 ps after the rising edge, stable while ``rd_toggle`` differs
       from ``rd_ack``
   * - ``rd_toggle``
     - out
     - 1
     - ``sns_clk``
     - Valid 600 ps after the rising edge
   * - ``rd_ack``
     - in
     - 1
     - async
     - Synchronized inside the macro
   * - ``VDDS``, ``VSS``
     - supply
     -
     -
     - Own supply, 0.5 mW

While ``cfg_data[0]`` is set, the macro takes a reading every 16 ``sns_clk``
cycles, provided ``rd_ack`` equals ``rd_toggle``. It updates ``rd_volt`` and
``rd_temp`` and then toggles ``rd_toggle``. The interface synchronizes
``rd_toggle`` into ``ring_clk``, captures both readings when the synchronized
toggle differs from ``rd_ack``, and then sets ``rd_ack`` to the toggle and
counts the reading.

Our simulation model of the macro produces readings that a test can predict.
With n the number of readings taken before this one since power-up (the first
reading has n = 0), the voltage code is
600 + ``cfg_data[7:4]`` + ``n[3:0]`` and the temperature code is
300 + ``cfg_data[11:8]`` + ``n[7:4]``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two or more initiators ask for one target in one cycle
     - Round-robin. The first requester at or after the pointer is granted and
       the pointer moves to the initiator after it.
   * - A test beat and a traffic beat ask for one target
     - Traffic wins and the test beat waits. The test grant takes no credit and
       leaves the pointer alone.
   * - A test beat and a traffic beat for one initiator slot, or a test beat
       while the test slot is taken or another test beat sits in the slice
       input register
     - The test beat is ignored.
   * - A test beat kept waiting in the test slot
     - A test beat can be granted in any of its first 48 cycles in the test
       slot. One not granted by then is discarded on the edge that ends its
       48th cycle, in every slice and copy alike.
   * - A configuration write to the entry that the scrubber has read and not
       yet written back (on the edge that registers the read, the edge that
       registers the correction or the write-back edge)
     - The configuration write wins and the scrub write is dropped.
   * - A configuration write and a lookup of the same entry
     - A lookup registered on the write edge uses the old entry, later ones the
       new, in all slices alike.
   * - A credit return and a grant on one target counter in one cycle
     - Both count, and the grant may use the arriving credit. A credit that
       would leave the count above 16 after the grant is dropped (fault bit 4).
   * - A beat and a full input buffer
     - The beat is dropped, no credit is owed for it (fault bit 4).
   * - A pop, a dropped beat and the start of the link on one owed count
     - All are added, and one credit pulse leaves per cycle.
   * - A log swap during read-out
     - Each read addresses the buffer that is inactive when the read command
       is applied, so reads after the swap see the newly frozen buffer.
   * - A mismatch record and a full active buffer
     - The record is dropped and ``LOG_STATUS`` bit 31 is set.
   * - A real mismatch during a self-test cycle
     - The real mismatch is reported (fault bit 0) and logged with bit 93 set,
       and the bit is not proven.
   * - A fault source and ``FAULT_CLEAR`` on one bit and edge
     - The source wins and the bit stays set.
   * - A ring write that needs the fabric while the node's previous command is
       in flight
     - Refused with ack = 0. The host retries.
   * - Fabric commands of different nodes
     - The order in which they reach the fabric is free.
   * - ``INJECT`` while a test beat is in flight
     - Its beat is issued when that beat's window closes. The node is busy
       until then.
   * - A ring command and a reset of either domain
     - Applied whole or not at all, as described in the specification under
       Configuration ring. A ``LINK`` command accepted before a fabric reset
       ended does not set ``link_enable``.
   * - A ``SENSOR_CFG`` write and a ring reset
     - The macro keeps the old or takes the new configuration, never a mix.
