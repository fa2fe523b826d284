List-mode histogrammer specification
====================================

The list-mode histogrammer (``lmh_top``) turns coincidence events into a
motion-corrected, randoms-subtracted preview sinogram of 32 radial by 32
angular by 8 plane bins. It takes one 48-bit event in every ``clk_core``
cycle, looks up the transaxial coordinates of both crystals, moves both
endpoints by a rigid motion transform, finds the angle and radial offset of
the line of response by CORDIC, splits the event into eight trilinear
weights and adds them into eight two-port SRAM banks. Delayed events
subtract. Software starts a readout over APB, and the bins then leave on a
32-bit stream that clears each bin as it is read.

The block is built in IHP SG13G2 as one flat level. ``clk_core`` runs at
100 MHz and ``pclk`` at 40 MHz, asynchronous to each other.

The ports and registers are listed in the interface description
(*List-mode histogrammer interface*). This document gives the function,
every number that verification needs, the pipeline, the floorplan and the
clocking.

Normal operation
----------------

Software loads the two coordinate tables and the calibration registers,
writes the motion coefficients, and sets ``CTRL.ingest``. From then on
``ev_ready`` is high in every cycle, and every event that is offered is
accepted. An accepted event updates up to eight bins about
``16 + N`` cycles later, where ``N`` is the number of CORDIC iterations.
At the end of a frame software writes ``CTRL.readout``. The block stops
taking events, waits until the pipeline is empty, and sends all 8192 bins
in bin order on the readout stream, clearing each one. ``ev_ready`` returns
when the last bin has been taken.

Event word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [8:0]
     - crystal A
     - transaxial index, address into table A
   * - [15:9]
     - ring A
     - gives z of endpoint A
   * - [24:16]
     - crystal B
     - transaxial index, address into table B
   * - [31:25]
     - ring B
     - gives z of endpoint B
   * - [32]
     - delayed
     - 1 for a delayed (random) coincidence, whose weights subtract
   * - [33]
     - marker
     - transform-swap marker
   * - [47:34]
     - time of flight
     - not read by the preview

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. No intermediate value in this section
overflows with the widths given, so every formula can be evaluated with
unbounded integers.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - crystal coordinate x, y (table word bits [11:0] and [27:16])
     - signed 12-bit integer, in coordinate units
   * - ring pitch (``RING_PITCH[7:0]``)
     - unsigned 8-bit integer, coordinate units per ring
   * - ring offset (``RING_OFFSET[11:0]``)
     - signed 12-bit integer, coordinate units
   * - rotation coefficient r\ :sub:`ij`
     - signed 12-bit, 10 fraction bits (1.0 = 1024)
   * - translation t\ :sub:`x`, t\ :sub:`y`, t\ :sub:`z`
     - signed 12-bit integer, coordinate units
   * - transformed coordinate
     - signed 15-bit integer
   * - CORDIC angle
     - signed 15-bit, 180 degrees = 2\ :sup:`14`
   * - radial scale (``RADIAL_SCALE[15:0]``)
     - unsigned 16-bit, 16 fraction bits, bins per raw radial unit
   * - axial scale (``AXIAL_SCALE[15:0]``)
     - unsigned 16-bit, 16 fraction bits, planes per coordinate unit
   * - axial offset (``AXIAL_OFFSET[15:0]``)
     - signed 16-bit, 8 fraction bits, planes
   * - bin position (radial, angular, axial)
     - integer index and 8-bit fraction
   * - corner weight
     - unsigned, 16 fraction bits (0x10000 = 1.0)
   * - bin
     - signed 32-bit, 16 fraction bits (one count = 0x10000)

Ring to z
~~~~~~~~~

For each endpoint, ``z = (ring * RING_PITCH + RING_OFFSET) mod 4096``,
taken as a signed 12-bit value. Software keeps the result in range.

Motion transform
~~~~~~~~~~~~~~~~

Both endpoints are moved by the active coefficient set. For an endpoint
(x, y, z)::

    x' = ((r00*x + r01*y + r02*z + 512) >>> 10) + tx
    y' = ((r10*x + r11*y + r12*z + 512) >>> 10) + ty
    z' = ((r20*x + r21*y + r22*z + 512) >>> 10) + tz

Each result fits 15 bits, since three products of at most 2\ :sup:`22`
each, shifted by 10, plus a 12-bit translation stay below 2\ :sup:`14` in
magnitude.

Line of response
~~~~~~~~~~~~~~~~

With A' and B' the moved endpoints::

    dx = xB' - xA',  dy = yB' - yA'
    if dx < 0:  dx = -dx,  dy = -dy
    zm = (zA' + zB') >>> 1

The line is undirected, so turning its direction into the right half-plane
changes nothing, and keeps the vectoring angle within plus or minus 90
degrees.

CORDIC
~~~~~~

Vectoring runs on (x, y) = (dx, dy), and endpoint A' = (ax, ay) is rotated
by the same micro-rotations. x, y, ax and ay are signed 18-bit, the angle
``phi`` is signed 15-bit and starts at 0. For i = 0 to N - 1::

    if y >= 0:
        x, y   = x + (y >>> i),   y - (x >>> i)
        ax, ay = ax + (ay >>> i), ay - (ax >>> i)
        phi    = phi + atan[i]
    else:
        x, y   = x - (y >>> i),   y + (x >>> i)
        ax, ay = ax - (ay >>> i), ay + (ax >>> i)
        phi    = phi - atan[i]

All four updates use the values from before the iteration.
``atan[i] = round(atan(2^-i) * 2^14 / pi)``, which gives 4096, 2418, 1278,
649, 326, 163, 81, 41, 20, 10, 5, 3 and 1 for i = 0 to 12.

After N iterations ``phi`` is the line's direction and ``ay`` is the signed
distance of the line from the origin times the CORDIC gain
K = 1.6467592 (N = 10) to 1.6467602 (N = 13). The gain is left in the
data and is folded into ``RADIAL_SCALE`` by software.

The number of iterations is a build parameter, ``CORDIC_ITERATIONS``, from
10 to 13. It is set to 10 (see Size). Ten iterations resolve the angle to
within 0.18 degree on lines of 4096 coordinate units or longer, against
angular bins of 5.6 degrees. The truncating shifts make shorter lines
coarser (within 0.29 degree from 1024 units and 0.7 degree from 256).

Bin map
~~~~~~~

Fold the angle into 0 to 180 degrees::

    if phi < 0:  theta = phi + 16384,  s = -ay
    else:        theta = phi,          s = ay

theta lies in 0 to 16383. Then::

    a     = theta[13:9]                     angular index, 0 to 31
    fa    = theta[8:1]                      angular fraction
    rpos  = ((s * RADIAL_SCALE) >>> 8) + 3968
    r     = rpos >>> 8,   fr = rpos[7:0]    radial index and fraction
    ppos  = ((zm * AXIAL_SCALE) >>> 8) + AXIAL_OFFSET
    p     = ppos >>> 8,   fp = ppos[7:0]    plane index and fraction

3968 is 15.5 bins with 8 fraction bits. Bin centres lie on whole positions
and the centre of the radial range is fixed at 15.5, so that a line at
angle theta + 180 degrees, which is the same line with s negated, has the
radial position 31 - rpos. r and p are not limited; corners outside the
sinogram are dropped below.

Weights
~~~~~~~

Each axis has two weights, ``w0 = 256 - f`` and ``w1 = f``, for fr, fa and
fp. For the corner (i, j, k) in {0, 1}\ :sup:`3`::

    c[i][j][k] = (wr[i] * wa[j] * wp[k]) >> 8     for every corner but (0,0,0)
    c[0][0][0] = 0x10000 - (sum of the other seven)

so that the eight weights sum to exactly 0x10000 (one count) before any
corner is dropped. An event at a bin centre (all fractions 0) gives
c[0][0][0] = 0x10000 and seven zero weights.

Corner (i, j, k) goes to the bin::

    rc = r + i,  ac = a + j,  pc = p + k
    if ac == 32:  ac = 0,  rc = 31 - rc        angular wrap with radial mirror

The corner is dropped when r + i is outside 0 to 31 or p + k is outside 0
to 7. A corner with weight 0 that is not dropped is still applied (it adds
0). The value applied is +c for a prompt event and -c for a delayed one,
as a signed 32-bit number. The weight stage is the only place where the
delayed flag changes the sign; the banks always add.

An event whose eight corners are all dropped is counted in ``CNT_DROPPED``.

Banks
~~~~~

Bin (rc, ac, pc) has the bin number ``n = pc*1024 + ac*32 + rc``. It lies in
bank ``b = {pc[0], ac[0], rc[0]}`` (pc[0] the most significant bit) at the
address ``{pc[2:1], ac[4:1], rc[4:1]}``. The eight corners of one event
differ in the parity of r, a and p, also across the wrap (31 - rc has the
other parity of rc), so they never share a bank.

Each bank applies its updates one per cycle, in event order::

    bin = clamp(bin + value),  clamp to -2^31 .. 2^31 - 1

The clamp makes the order of updates visible in the bins, so the order is
part of the function: the result of a bank is the in-order saturated sum.

Frame length
~~~~~~~~~~~~

A bin holds plus or minus 32,768 counts. At the full rate of 100 M events/s
a bin that takes every event (weight 1.0 each) saturates after 327.7 us.
With events spread evenly over the 8192 bins the sum of all bins grows by
one count an event, so the bins saturate after 8192 x 32768 / 10^8 =
2.68 s. Frames of preview must be kept shorter than that, or the bins
saturate and the clamp holds them.

Pipeline
--------

Every stage is a register, and the pipeline never stalls. An event
accepted at clock edge E0 (``ev_valid`` and ``ev_ready`` high before that
edge) is held in these registers after the edges listed.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register contents
   * - E0
     - ingest
     - event word, valid
   * - E1
     - lookup
     - address register: crystal indices to both coordinate SRAMs, rings
   * - E2
     - lookup
     - SRAM input registers (inside the macros); ring times pitch
   * - E3
     - lookup
     - read registers: xA, yA, xB, yB, zA, zB
   * - E4 to E6
     - transform
     - products; sums; rounding and translation (two lanes)
   * - E7
     - LOR
     - dx, dy, ax, ay, zm
   * - E8 to E(7+N)
     - CORDIC
     - one iteration an edge
   * - E(8+N), E(9+N)
     - bin map
     - fold and scale products; indices and fractions
   * - E(10+N) to E(12+N)
     - weights
     - axis products; corner products; final weights, signs, drops
   * - E(13+N)
     - crossbar
     - one update a bank: valid, address, value, delayed flag
   * - E(14+N)
     - bank
     - port A input registers (inside the macros)
   * - E(15+N)
     - bank
     - read register, forward hits
   * - E(16+N)
     - bank
     - port B input registers (the write), forward register 1

The coefficient set is read at E4, so a swap takes effect for the marker
event itself. The bin update leaves the crossbar register at E(13+N) and is
written by the SRAM at E(16+N), 3 cycles later, within the limit of 4.
``CNT_DROPPED`` counts an event at E(13+N), from a flag that the weight
stage registers at E(12+N). ``CNT_ACCEPTED``, ``CNT_DELAYED`` and
``CNT_MARKER`` count it at E1, from the ingest register, because the event
port's input delay leaves too little of the cycle for a 32-bit count at
E0.

The pipeline is *drained* when no register from E0 to E(16+N) holds a
valid event. An event whose eight corners are all dropped counts as valid
up to E(16+N).

Accumulate bank
~~~~~~~~~~~~~~~

Each bank is one RM_IHPSG13_2P_1024x32_c2_bm_bist. Port A only reads and
port B only writes. An update that is in the crossbar register in cycle 0
goes through these steps.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - the crossbar register drives A_ADDR, the SRAM captures it at the end
       of the cycle
   * - 1
     - the SRAM reads, A_DOUT is captured in the read register at the end
       of the cycle. In parallel the address is compared with the update
       one ahead and the update two ahead, and both hits are registered
   * - 2
     - the operand is forward register 1 on a hit one ahead, else forward
       register 2 on a hit two ahead, else the read register. The value is
       added, the sum clamped, and the result drives B_DIN and loads forward
       register 1. Forward register 2 takes the old forward register 1
   * - 3
     - the SRAM writes (captured at the end of cycle 2)

The SRAM returns no defined data for a read and a write of one address at
the same edge, so the update two behind a write must take the forwarded
value. Two forward registers cover every write still in flight. The
one-cycle loop is forward register 1, the 3:1 operand mux, the 32-bit add,
the clamp, and back to forward register 1 and the B_DIN pins. The hit
selects come from registers, so no compare lies in the loop, and no timing
exception applies to it.

The clamp is a select between the sum, 0x7FFFFFFF and 0x80000000, chosen
by the signs of the operand, the value and the sum.

Readout
-------

``CTRL.readout`` starts a readout, ``CTRL.clear`` a clear. Either command
first sets the block *busy*: ``ev_ready`` is low from the cycle after the
command takes effect (see *Control*). The block then waits until the
pipeline is drained.

A readout then issues one read a cycle in bin order n = 0 to 8191, while
the credit allows it. Bin n lies in the bank and at the address given in
*Banks*. The value goes through the bank's read register, an 8:1 select and
a register towards the east edge into an output FIFO of 6 words. The bin is
written with zero by port B two cycles after its read address is
registered. Words leave on ``ro_data`` with ``ro_valid``, and ``ro_last``
marks bin 8191. A word is taken at a clock edge at which ``ro_valid`` and
``ro_ready`` are both high.

The read credit is a register, ``space``, set to 6 at the start of the
readout. A read is issued in a cycle in which reads remain and ``space`` is
above 0. At each edge ``space`` drops by one for a read issued in that cycle
and rises by one for a word taken. So the FIFO can always hold every read
in flight. Six words is the least that lets a readout run at one word a
cycle, since a word enters the FIFO five edges after its issue cycle.

A read issued in the cycle before edge e loads the read address register
at e. The SRAM reads at e + 1, the read register takes the word at e + 2,
the select register at e + 3, and the word enters the FIFO at e + 4. It is
on ``ro_data`` from then on if the FIFO held nothing older. Port B writes
zero to the bin at e + 2. The edge at which the word of bin 8191 is taken
sets a register, and the readout ends, and the block leaves busy, at the
next edge. ``ro_ready`` therefore reaches only the FIFO's pop, the credit
and that register. ``ro_data`` and ``ro_last`` are 0 while ``ro_valid``
is low.

A clear writes zero to all eight banks at the addresses 0 to 1023, one
address an edge, 1024 edges in all. The block leaves busy at the edge of
the last write.

Command sequence
~~~~~~~~~~~~~~~~

The core's command state is one of *idle*, *drain* (for a readout or a
clear), *readout* and *clear*. It moves as follows, each step at one
``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - state before the edge
     - condition before the edge
     - at the edge
   * - idle
     - the action edge of a readout or clear command
     - drain, remembering the command
   * - drain
     - the pipeline is drained
     - readout with n = 0 and ``space`` = 6, or clear with address 0
   * - readout
     - n < 8192 and ``space`` > 0
     - read address register takes n, n advances
   * - readout
     - the word of bin 8191 was taken at the previous edge
     - idle
   * - clear
     - every cycle
     - the SRAMs write zero at the clear address, which advances; idle
       after the write of address 1023

``ev_ready`` is a register. At each edge it is loaded with 1 exactly when
``CTRL.ingest`` is 1 and the state is idle, both as they stand after that
edge, and the early reset (see *Resets*) was low before that edge. So it falls right after the action edge of a readout or
clear command, or of a write that clears ``CTRL.ingest``, and rises right
after the edge that returns the state to idle. An event offered in the
cycle before the action edge is still accepted, and the drain waits for it.
STATUS.busy is 1 whenever the state is not idle.

Control
-------

Registers
~~~~~~~~~

All registers live in the ``clk_core`` domain, and APB reaches them through
a four-phase handshake. The register map is in the interface description.
The following rules give each access its outcome.

* A register write takes effect at the edge at which the core acts on the
  request (the *action edge*). A register read returns the value the
  register had before the action edge.
* A table access (addresses 0x0800 to 0x1FFC) is allowed only while
  ``CTRL.ingest`` is 0 and neither the ingest register nor the lookup
  address register holds a valid event. It is carried out on the SRAM
  ports that the event path uses. Otherwise it ends with ``apb_slverr``
  and no effect.
* A write to a shadow coefficient while the swap is armed ends with
  ``apb_slverr`` and no effect.
* A readout or clear command while the block is busy, or a write with both
  command bits set, ends with ``apb_slverr`` and no effect on any bit.
* A write to a read-only register or to an address that holds no register
  ends with ``apb_slverr`` and no effect; a read of such an address returns
  0 with ``apb_slverr``.
* Every access with ``apb_slverr`` returns ``apb_rdata`` = 0.
* ``apb_addr[1:0]`` is ignored.

Motion coefficient swap
~~~~~~~~~~~~~~~~~~~~~~~

Software writes the twelve shadow coefficients and then sets
``CTRL.swap_arm``. The first marker event that reaches E4 while the swap is
armed copies the shadow set into the active set and is itself transformed
with the new set. The same edge clears the arm. A marker with nothing
armed changes nothing. Every marker is counted in ``CNT_MARKER``. Since
the set is read at one stage only, each event is transformed by exactly
one set. A second arm while armed changes nothing and is not an error.

Clock crossing
~~~~~~~~~~~~~~

The APB slave in the ``pclk`` domain captures one transfer, holds its
address, data and direction in registers without reset, and raises the
request level. The core side synchronizes the request with two registers.
It acts on a request when the synchronized request is high, its own
acknowledge is low, and it has seen the synchronized request low since its
own reset. At the action edge it carries out a register access and raises
the acknowledge, with the read data and the error flag in registers
without reset. A table access raises the acknowledge three edges after
the action edge, once the SRAM has been read or written. A table access
that ends with ``apb_slverr`` raises the acknowledge at the action edge,
as a register access does. The acknowledge falls at the first edge at
which the synchronized request is low.

The APB side synchronizes the acknowledge and the core's reset state with
two registers each; both synchronizers are set to 1 by ``presetn``. Its
state machine, one step a ``pclk`` edge:

.. list-table::
   :header-rows: 1

   * - state
     - condition before the edge
     - at the edge
   * - wait (reset state)
     - synchronized acknowledge low
     - idle
   * - idle
     - ``apb_sel`` and ``apb_enable`` high, core in reset
     - ``apb_ready`` 1, ``apb_slverr`` 1, ``apb_rdata`` 0; done
   * - idle
     - ``apb_sel`` and ``apb_enable`` high, core out of reset
     - capture address, data and direction, raise the request; request
   * - request
     - core in reset
     - ``apb_ready`` 1, ``apb_slverr`` 1, ``apb_rdata`` 0, drop the
       request; done
   * - request
     - synchronized acknowledge high
     - ``apb_ready`` 1, ``apb_slverr`` and ``apb_rdata`` from the core's
       crossing registers, drop the request; done
   * - done
     - always
     - ``apb_ready`` 0; wait

"Core in reset" is the synchronized core reset state. ``apb_rdata`` and
``apb_slverr`` are registers that change only when ``apb_ready`` rises,
and are cleared by ``presetn``. ``apb_ready`` is therefore high for exactly
one ``pclk`` cycle a transfer.

On the core side, the action edge is an edge before which the
synchronized request is high, the acknowledge is low, no table access is
pending, and the synchronized request has been seen low since the core's
reset. A register access raises the acknowledge at the action edge; a
table access drives the SRAM from the lookup address register at the
action edge, the SRAM captures it at the next edge, the read register takes
the word at the edge after, and the acknowledge rises at the third edge
after the action edge.

Resets
~~~~~~

``core_rst_n`` and ``presetn`` are active low and may be asserted at any
time in functional mode.

* ``core_rst_n`` passes through a two-register synchronizer without
  asynchronous clear, for both assertion and release, and then through one
  more register, the core reset. Every ``clk_core`` register is reset
  synchronously from the core reset. An asynchronous assertion could
  otherwise reach an SRAM enable, address or data pin inside its setup
  window and corrupt a stored bin. The synchronizer's output (the early
  reset) clears only the ``ev_ready`` and ``ro_valid`` registers, one edge
  ahead of the rest, so that no port offers or takes a transfer while the
  logic behind it is in reset. Counting the edges after ``core_rst_n``
  falls, ``ev_ready`` and ``ro_valid`` are low from the third edge and the
  other registers are reset at the fourth. An event accepted at the third
  edge is dropped at the fourth, like every event in flight.
* The core reset drops every event in flight, ends a readout or clear,
  empties the readout FIFO, sets the registers to their reset values
  (``CTRL.ingest`` = 0), and leaves both coordinate tables and all bins as
  they are. After ``core_rst_n`` rises, the early reset falls at the second
  edge and the core reset at the third. The core reset state seen by the
  APB side is the core reset register.
* ``presetn`` clears the APB slave asynchronously and is released through a
  two-register synchronizer. It resets only the APB slave. While the slave
  is in reset ``apb_ready`` is low, and after reset it first waits for the
  synchronized acknowledge to be low. An access issued in the first
  ``pclk`` cycle after ``presetn`` rises waits and is then served.
* The registers of the crossing that hold address, data, direction, read
  data and error have no reset in either domain, so a reset of one domain
  never changes a value that the other is about to sample.
* ``scan_mode`` selects the reset ports in place of the synchronized resets.

Minimum lengths: ``presetn`` 4 ``pclk`` cycles; ``core_rst_n`` the larger of
16 ``clk_core`` cycles and 4 ``pclk`` cycles (160 ns at the nominal clocks),
so that the APB side has seen the core reset and dropped its request before
the core leaves reset.

Clocks, clock gating and scan
-----------------------------

``clk_core`` is 10 ns and ``pclk`` 25 ns in function. In scan shift both
run at 40 ns. The ``clk_core`` tree is balanced for the registers. The
eighteen SRAM clock pins (A_CLK and B_CLK of every bank, A_CLK of each
coordinate SRAM) sit on a shorter branch that leads the register clock by
about 0.8 ns, which buys read margin and removes most hold buffers on the
SRAM inputs. Port budgets count from the mean clock arrival at the
block's registers, and every register on a port path, ``ev_ready``
included, is clocked within 0.5 ns of that mean. The chip's clock tree
balances the coincidence sorter's registers with the same arrival, which
the block's timing view states, so the sorter keeps its 6.5 ns on both
sides of the event port with no early branch inside the block.

Clock gates are the kit's sg13g2_slgcp_1 behind the wrapper
``lmh_clock_gate``, with the scan enable on ``scan_en``. The data registers
of each pipeline stage are gated by the stage's valid. A register that also
captures SRAM data for table reads or readout is enabled by either use.
Valid bits, the forward registers and control state are not gated.

Full scan is inserted by the flow: eight chains, 0 to 6 on ``clk_core`` and
7 on ``pclk``, ordered by location. No chain crosses clocks and none ends on
a synchronizer's first stage. ``scan_out`` is tied low in the RTL.

While ``scan_en`` is high, the SRAM wrappers hold every enable of every
SRAM low (``A_MEN``, ``A_WEN``, ``A_REN`` and those of port B), so a shift
neither writes nor reads the arrays and the tables and bins keep their
contents. ``scan_mode`` alone does not hold them. In a capture cycle the
SRAMs work as in functional mode, so their read paths are tested, and a
capture can write a word. Software therefore reloads the tables and clears
the bins after a test that includes capture cycles.

Floor at zero (ECO revision)
----------------------------

A later revision, made as an ECO on the frozen layout, holds at zero any
bin that a delayed event would take below zero. In each bank the clamp's
select gains one condition: a delayed update whose clamped result would be
negative writes zero instead. Since bins start at zero after a clear and
prompt weights are positive, no bin of that revision is ever negative.
Every floored update sets the sticky ``STATUS[3]`` (``floored``). The flag
belongs to the frame: it clears at the edge that ends a readout and at the
edge that ends a clear, so a frame discarded with a clear does not report
its floor against the next frame. In the base revision ``STATUS[3]`` reads
0. The ECO's tests add a floored bin, the flag set and read, the flag
cleared by a readout, and the flag cleared by a clear followed by a frame
of prompt events only.

Saturated flag (metal-only ECO revision)
----------------------------------------

A later revision of the compact derivative, made from its spare cells by a
change of metal and vias alone, adds the sticky ``STATUS[4]``
(``saturated``) to the floor at zero. It tells software that the clamp held
some bin of the frame at 0x7FFFFFFF, which it cannot tell from the bins
alone (see *Frame length*).

Each bank registers its positive clamp term, qualified by the add stage's
valid, in a register beside the bank (``saturate_term``). The register has
no reset and lies outside the one-cycle loop. The eight registers are ORed
into the sticky register ``u_control.saturated`` at the next edge. The add
stage's operands keep their last values while the bank is idle, so without
the valid a saturating frame would leave the term true and set the flag
again after every clear.

* An update sets the flag when the clamp holds it at the positive limit,
  that is when the operand and the value are both zero or above and their
  sum exceeds 0x7FFFFFFF. An update whose sum is exactly 0x7FFFFFFF does
  not set it, nor does a zero weight on a bin at the limit. The negative
  clamp never occurs in this revision, since the floor keeps every bin at
  zero or above.
* For an event accepted at E0, the bank's register takes the term at
  E(16+N), the edge that ends the add stage, and the flag sets at E(17+N),
  one edge later than ``floored`` for the same event. A ``STATUS`` read
  whose action edge is E(18+N) or later returns 1.
* The flag clears at the edge that ends a readout and at the edge that ends
  a clear, as ``floored`` does, and at the core reset. No update is in a
  bank at either edge, so no term is waiting in a bank's register then.
* Software reads the flag at the same point as ``floored``: a ``STATUS``
  read with ``busy`` and ``drained`` both 1, taken before the last readout
  word. ``drained`` is 1 only once the frame's last update has left the
  E(16+N) register, so the flag has already taken every update of the
  frame.
* In the earlier revisions (the base, the ECO revision and the compact
  derivative) ``STATUS[4]`` reads 0.

The revision's tests add these cases:

* an update that saturates sets the flag at E(17+N), as seen by ``STATUS``
  reads around that edge
* a clear after a saturating frame, then a frame of prompt events that
  never clamps, reads 0 at the read point
* a readout whose last bin in a bank is at the limit, after which the flag
  reads 0
* a core reset clears the flag.

Faster grade
------------

The faster grade (``lmh-fast``) takes 111 M events/s in the base's place.
``clk_core`` runs at 9.0 ns (111.1 MHz), and the outline, pins, pin order,
power grid and feed points are the base's, so its abstract replaces the
base's in the same place. Its function is the ECO revision's (floor at
zero, ``STATUS[3]``), and every port keeps that revision's cycle: the
latency, the 10 CORDIC iterations, the readout and APB sequences and the
event port are the same, and the same bench and model judge both.

.. list-table::
   :header-rows: 1

   * - item
     - base and ECO revision
     - faster grade
   * - ``clk_core``
     - 10.0 ns (100 MHz)
     - 9.0 ns (111.1 MHz)
   * - ``pclk``, scan shift
     - 25 ns, 40 ns
     - the same
   * - event port, from the sorter
     - 6.5 ns in and out, 3.2 ns left inside the block after the 0.3 ns
       uncertainty
     - the same 6.5 ns, 2.2 ns left inside
   * - readout port
     - 4.5 ns in and out, 5.2 ns left inside
     - the same 4.5 ns, 4.2 ns left inside
   * - reset and crossing bounds
     - 10.0 ns
     - 9.0 ns
   * - SRAM clock lead
     - 0.8 ns
     - 0.8 ns

The grade's SRAM clock lead is 0.8 ns at the slow corner, within 0.2 ns, as
in the base. The lead was kept because the bank's SRAM read path, which the
lead feeds, is among the grade's tightest path groups after layout, while
the write pins keep more than 0.8 ns and their hold needs no delay cell.
The grade's last layout stage sets each SRAM group's lead on the extracted
database.

At 111.1 M events/s a bin that takes every event at weight 1.0 saturates
after 294.9 us, and with events spread evenly over the 8192 bins the bins
saturate after 8192 x 32768 / 1.111 x 10^8 = 2.42 s. Frames of preview are
kept shorter than that.

The grade's setup slack at the slow corner, measured on its released
layout (rebuilt in the eleventh whole run, commit 240dfd7) with its
extraction, the constraints read after it (``scripts/report_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - path
     - slack at 9.0 ns
   * - event input, pin to register (2.2 ns left inside)
     - +0.092 ns
   * - ``ev_ready`` output
     - +1.175 ns
   * - readout ports
     - +0.721 ns
   * - bank SRAM read, clock to read register (0.8 ns lead)
     - +0.510 ns
   * - coordinate SRAM read
     - +1.552 ns
   * - transform products
     - +0.447 ns
   * - weights
     - +0.819 ns
   * - bin map
     - +0.866 ns
   * - bank loop, forward register to forward register
     - +1.135 ns
   * - bank loop to the SRAM write pins
     - +1.135 ns
   * - floor flag terms
     - +1.607 ns
   * - crossbar register to the banks
     - +5.623 ns

Two units differ inside, with the same behaviour at their ports:

* Each bank keeps one copy of each registered forward hit
  (``forward_one_hit``, ``forward_two_hit``) for each byte of the operand
  select, so that no hit drives all 32 bits through a chain of buffers.
* The floor flag is one sticky register a bank in the control unit
  (``floored_bank[7:0]``), each set by its own bank's floor term, all
  cleared by the core reset and at the edges that end a readout or a clear.
  ``STATUS[3]`` is the OR of the eight registers, so it reads 1 from the
  same edge as the ECO revision's single register.

Model checking
--------------

Two small Murphi models check the parts of the block in which order and
handshakes decide the result: the accumulate bank with its forward
registers, and the request and acknowledge between ``pclk`` and
``clk_core`` across both resets. ``make model`` translates them with Rumur,
compiles the verifiers and runs them with two threads. A model that finds
an error, or runs for more than five minutes, fails the target. It runs
outside CI.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - ``model/bank_pipeline.m``
     - one bank, 2 addresses, 3-bit bins, updates of -3, +1 and +2, read
       credit of 1
     - 1,553,458
     - 120 to 150 s
     - no error
   * - ``model/apb_handshake.m``
     - one APB master, register and table transfers, 2 or 3 ``clk_core``
       edges in each ``pclk`` cycle
     - 437,666
     - 5 s
     - no error

Bank pipeline
~~~~~~~~~~~~~

The model steps one bank through the cycle table of *Accumulate bank* one
``clk_core`` edge at a time. It holds the crossbar register, the port A
read (no defined data when a read and a write of one address meet at an
edge), the read register, the two registered hits, forward registers 1 and
2, the operand select, the saturating add and the write on port B. It also
holds the readout (read address register, read register, select register,
FIFO, credit, the zero write two edges after the read address, and the
register that ends the readout one edge after the last word is taken), the
clear sweep, the command state from idle through drain, and a core reset at
any edge. No word is taken at the reset edge, since the early reset has
cleared ``ro_valid`` one edge before. Bins are 3 bits wide (-4 to 3) and
saturate both ways like the 32-bit bins. An update can enter the crossbar
register at every edge while the state is idle, and during the drain until
the events accepted before the command have arrived.

A ghost copy of the bins applies each update in event order, with
saturation, when it enters the crossbar register. The model checks that:

* every write on port B equals the ghost's value for that update, and every
  bin with no update in flight equals the ghost
* no undefined read data reaches the operand or the readout, and no empty
  forward register is selected
* port A and port B each have one driver in every cycle
* every readout word equals its bin, and the bin is zero when the word is
  taken. The FIFO never overflows
* no update is in the bank while a readout or clear runs
* once resets stop, the command state can always return to idle.

It leaves out the crossbar and the other seven banks, which are independent
because an event's eight corners never share a bank. Updates may reach the
crossbar register sooner after a readout, a clear or a reset than the event
pipeline allows, so the model sees more of them meet, not fewer. The full
widths, the read credit of 6 and the interleaving of banks in the readout
are cut down. Commands arrive only in idle, since one while busy ends with
``apb_slverr``. The clock gates appear only as the read register's enable,
and neither the ECO's floor nor the saturated flag is modelled.

The model found no counterexample. These points were decided or confirmed
on the way:

* The update two behind a write to its bin reads undefined data in every
  case, and forward register 2 always supplies its operand. The update
  three behind reads the written value from the SRAM.
* The hit with the update two ahead is compared while that update is at the
  SRAM's port B, so the bank keeps the write address in a register of its
  own for cycle 3.
* A hit is registered only against a valid update ahead. The forward
  registers are not gated, so a hit on an empty stage would select an
  unrelated value, and the model fails without the valid.
* The read register must load for readout reads as well as for updates. The
  model fails if only updates enable it.
* A write on port B at the reset edge completes, and no other bin changes.
  A core reset during a readout loses the words in the read pipeline and
  the FIFO, although their bins have been cleared. These are at most 6 bins
  (the read credit).

APB handshake
~~~~~~~~~~~~~

The model follows the slave's state table of *Clock crossing* (wait, idle,
request, done) and the core's action rule with its flag for a request seen
low since reset. A table access raises the acknowledge three edges after
the action edge. Request, acknowledge, the core's reset state and
``core_rst_n`` each cross through two registers, whose first stage may
resolve a change one edge late, and ``core_rst_n`` then passes through the
core reset register. ``presetn`` clears the slave at once, sets the
acknowledge and reset-state synchronizers to 1, and is released through two
registers. An APB master starts register and table transfers back to back
or after pauses. The clocks interleave with two or three ``clk_core`` edges
between two ``pclk`` edges. Either reset can fall at any time and rises
after its minimum length (``presetn`` 4 ``pclk`` edges, ``core_rst_n`` 4
``pclk`` and 16 ``clk_core`` edges).

The model checks that:

* a transfer answered from the core was carried out exactly once and
  returns the result of its own access, never that of an earlier one
* a transfer ends with ``apb_slverr`` from the slave only if a core reset
  overlapped it, counting the lag of the synchronizers
* an access is never carried out twice, and never after its transfer ended
  with ``apb_slverr``
* the acknowledge rises only while the slave is in request, and the request
  rises only while the core has no acknowledge high and no table access
  pending. Any other arrival is an error
* once resets stop, every transfer ends.

It leaves out register decoding and data values (the model tracks which
access a result belongs to), the core's own ``apb_slverr``, metastability
in the release of ``presetn``, and scan mode.

The model found these cases:

* A transfer that the core has carried out can still end with
  ``apb_slverr``. ``core_rst_n`` falls less than three ``clk_core`` cycles
  before the action edge of a register write. The core acts at that edge,
  since its core reset is still low before it, and raises the acknowledge.
  The core reset rises at the same edge and clears the acknowledge at the
  next. The slave sees the core in reset no later than the acknowledge and
  ends the transfer with ``apb_slverr``. No order of checks in the slave
  avoids this, because the acknowledge can fall between two ``pclk`` edges.
  A register write is undone by the reset anyway, but a table write stays.
  For a table write the window runs from two edges before to three edges
  after the action edge, since its acknowledge rises three edges late
  (``test=reset_core`` sweeps it).
  We accept this outcome. After a core reset, software must treat a table
  word written by the last transfer before it as unknown. The model allows
  ``apb_slverr`` after the action edge only when a core reset follows it.
* ``core_rst_n`` needs its 16 ``clk_core`` cycles as well as its 4 ``pclk``
  cycles. With 11 ``clk_core`` cycles the model finds this sequence. A core
  reset ends and a second one starts a ``clk_core`` cycle later. In the gap
  the core sees the request low. The slave's reset-state synchronizer
  samples the gap, one stage resolves late, and the slave shows the core
  running for two ``pclk`` cycles while the core is in its second reset.
  The slave captures a register write at the last of these edges. The
  second reset ends before the request has passed the core's synchronizer,
  so the core, out of reset and having seen the request low, carries out
  the write after the slave has already ended the transfer with
  ``apb_slverr``. Its acknowledge then rises with no transfer waiting for
  it. The model passes from 12 ``clk_core`` cycles.
* The minimum reset lengths keep the handshake safe at any steady ratio
  from 1 to 10 ``clk_core`` edges in a ``pclk`` cycle, checked as windows
  of one edge (2 or 3 at the nominal clocks), and also when the ratio
  swings anywhere from 1 to 4. They do not when ``pclk`` runs faster than
  ``clk_core``, where an acknowledge reaches the slave after its transfer
  has ended, nor when the ratio swings from 1 to 5 or more.
* ``presetn`` must set the acknowledge synchronizer to 1. This keeps the
  slave in wait until the reset-state synchronizer shows the core's real
  state, so an access in the first ``pclk`` cycle after ``presetn`` is
  served. With the synchronizer reset to 0, such an access ends with
  ``apb_slverr`` while the core runs.
* At the minimum reset lengths the model also passes without the flag for a
  request seen low, because the slave always drops its request before the
  core leaves reset. The flag is kept for a core reset that the slave never
  sees. The handshake itself needs only one ``pclk`` edge of ``presetn``.

Each case becomes a testbench case in ``test=reset_core``: a table write
with ``core_rst_n`` asserted in each ``clk_core`` cycle around the action
edge, and two core resets of minimum length one cycle apart with an APB
write in every ``pclk`` cycle around the gap. Each write is either answered
or ends with ``apb_slverr``, as the reference model predicts, and after
``apb_slverr`` only a table word can have changed.

Size
----

The plan estimated 32,000 cells. The first synthesis gave 58,956 cells at
10 CORDIC iterations, and 54,871 once the products were Booth recoded.
The two transform lanes take 18,488 of them: the kit has no full-adder
cell, so each signed 12x12 product costs about 950 cells. One CORDIC
iteration costs about 610 cells, so every added iteration moves the count
further from the estimate, and ``CORDIC_ITERATIONS`` is 10. The planned
size is corrected to about 55,000 cells from these figures; the design is
neither padded nor cut. Registering the chosen coefficient set brought the
count to 55,621, and keeping registers whose input is constant (so that the
final netlist pairs every RTL register) to 56,373.

Floorplan
---------

The ten SRAMs have every pin on one long edge in Metal2 and block Metal1 to
Metal4, so signals cross a row of macros only through a gap, and Metal5 is
the only layer above them. The banks (685.49 x 385.37 um) stand in two
rows: four along the north core edge with pins facing south and four along
the south edge with pins facing north. The channel between the rows holds
all logic. A 60 um corridor in the middle of the north row carries the
APB, scan, reset and clock pins into the channel; the other gaps between
banks are 10 um with a placement blockage. The coordinate SRAMs (416.64 x
191.34 um) sit at the west end of the channel, one above the other with
pins facing each other across 50 um, with ingest and lookup between them
and the event pins. Data flows west to east: lookup, transform, CORDIC, bin map and
weights, with the crossbar at the channel centre under the corridor, each
bank's logic in a band along its pin edge, and readout at the east edge.

Event pins are on the west edge, readout pins on the east edge, APB, scan,
resets and clocks on the north edge. Signals use Metal1 to Metal5. The
power grid is Metal1 followpins, TopMetal1 straps north to south over the
whole die and Metal5 straps east to west over every SRAM; TopMetal2 belongs
to the chip and is not drawn.

Utilization is the standard-cell area without fill, decap and taps plus the
macro area, over the core area of the routed design. The die is a 3:2
rectangle at 53% utilization, fixed at RTL freeze.

The outline follows from the first routed database (cell area 899,775 um2,
macro area 2,272,778 um2, 3,172,553 um2 in all). 53% needs a core of
5,985,950 um2. With the core 10.08 um inside the die on the west and east
sides and the die exactly 3:2, the core is 3001.44 um wide (6253 sites)
and 1992.06 um high (527 rows), and the die 3021.60 x 2014.40 um, which
gives 53.06%. The rows lie 11.34 um above the south edge and 11.00 um below
the north edge. The bank
rows take 2821.96 um (four banks, the 60 um corridor and two 10 um gaps),
so 89.7 um remain at each row end, more than the planned 20 to 80 um in all
because the design is larger than planned. The trial outline of that
database was 3044.64 x 2029.76 um (52.26%).

The floorplan stage takes this outline as it stands (6253 sites, 527 rows)
and only prints the estimate from the synthesized area beside it; it
stops if the core is narrower than the bank rows and their ends.
