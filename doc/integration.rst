Visor-FSI integration notes
===========================

Visor-FSI sits between the leaf modem's front end and its FEC. It takes one
512-bit word of four subcarriers per line clock cycle from the front end, finds
each subcarrier's hub ID, frame phase and polarization swap, and passes the
payload of every locked subcarrier to the FEC on a second 512-bit bus in the
FEC's clock. You place it as one hard block in ASAP7 (``visor_fsi``). It
contains four instances of the hardened lane (``visor_lane``), which you do not
handle separately. The ports, registers and timing at the ports are specified
in the interface specification, and the design in the specification.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - port
     - frequency
     - source
     - use
   * - ``lclka``
     - 1.0 GHz
     - PLL divider A
     - line clock in mode A (4 GBd subcarriers)
   * - ``lclkb``
     - 750 MHz
     - PLL divider B
     - line clock in mode B (3 GBd subcarriers)
   * - ``fclk``
     - 1.0 GHz
     - the FEC's PLL
     - FIFO read side and FEC bus, asynchronous to both line clocks
   * - ``sclk``
     - 200 MHz
     - test controller
     - scan shift, selected by ``test_mode``

The block makes its line clock from ``lclka`` or ``lclkb`` in five glitch-free
muxes, one at the top and one in each lane, so you route the two raw clocks to
the block and select the mode with ``mode_sel``. A mux turns its old clock off
with two edges of that clock and its new clock on with two to three edges of
the new one, so both line clocks must run while a mode switch takes place.
LCLKA must run for the line side to leave reset, because the muxes always
restart on LCLKA. FCLK must run for the FEC bus and for the FIFOs to leave
reset.

The clock ports enter on the south edge at the foot of the block's clock spine.
The block's clock trees are built to the specification's targets of at most
600 ps of insertion delay and 100 ps of skew in each functional mode.

Resets
------

``lrst_n`` resets the line side and ``frst_n`` the FCLK side. Both are active
low and assert asynchronously, and the block releases each one on its own
clocks, so you may drive them from any clock or none. Hold ``lrst_n`` low for at
least 8.0 ns and ``frst_n`` for at least 4.0 ns, and 8.0 ns when you apply both
together. The order of assertion and release is free.

After ``lrst_n`` rises, the block takes its first word in the cycle that ends
with the ninth rising LCLKA edge (the tenth when the rise meets the setup
window of the reset synchronizers). Words before it are ignored, and a
configuration packet may start in that cycle. A line reset returns the
configuration registers to their reset values, so send your configuration
packets again after it. An FCLK reset alone leaves the search and the locks
running, and the FEC sees its next word at the next frame start.

Mode switch
-----------

``mode_sel`` selects LCLKB when high. It is asynchronous and you may change it
at any time. To switch the modem from one plan to the other:

#. Keep both line clocks running.
#. Change ``mode_sel`` when the front end changes its subcarrier plan. Words
   on the sample bus from the cycle of the change until the switch ends are
   dropped.
#. The switch ends about 31 to 33 ns (A to B) or 35 to 37 ns (B to A) after
   the change, and the block takes words again from then on.
#. Leave ``mode_sel`` stable until the switch has ended. A change during a
   switch is taken up after it, which starts a second switch.

The FEC sees every lock drop: ``fec_lock`` falls for every subcarrier within a
few cycles of the change. Words already in the FIFOs are still delivered, so
the last frame before the switch can be shorter than 496 words and has no
marker of its own. ``fec_valid`` stays low until a subcarrier locks again, and
its next frame starts with ``fec_sof``. The search restarts from the last ID
that each lane locked in the new mode. A subcarrier that returns to a mode with
its ID unchanged is found within the ten search steps of that ID and confirmed
in the next frame, about 12 frames, against a full search of 160.5 frames.
After a reset the block runs mode A, and a high ``mode_sel`` then starts a
switch to B at once.

Pins
----

Both 512-bit buses sit on the north edge in the order of the neighbour that
they face.

.. list-table:: Pin sides and orders
   :header-rows: 1

   * - pins
     - edge
     - order
   * - ``fe_data``, ``fe_valid``, ``fe_ctrl``
     - north, west half
     - ``fe_data[0]`` westmost, then every bit in ``fe_data`` order to
       ``fe_data[511]``, then ``fe_valid`` and ``fe_ctrl``. This is the front
       end's order, interleaved by symbol across the subcarriers
       (``fe_data[128s + 32k +: 32]`` is symbol ``s`` of subcarrier ``k``)
   * - ``fec_data``, ``fec_valid``, ``fec_sof``, ``fec_lock``, ``fec_id``
     - north, east half
     - four groups, one per subcarrier, subcarrier 0 westmost. Group ``k``
       holds ``fec_data[128k]`` to ``fec_data[128k+127]`` from the west, then
       ``fec_valid[k]``, ``fec_sof[k]``, ``fec_lock[k]`` and ``fec_id[4k]`` to
       ``fec_id[4k+3]``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - one group west of the clock pins
   * - ``lclka``, ``lclkb``, ``fclk``, ``sclk``, ``mode_sel``, ``test_mode``,
       ``scan_en``, ``lrst_n``, ``frst_n``
     - south
     - one group at the foot of the clock spine
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - south
     - one group east of the clock pins

The outline is 279.882 x 186.570 um, fixed at RTL freeze. The LEF view gives
every pin's position and layer.

Port timing
-----------

The block's constraints count every port budget from the mean arrival of the
clock at the block's own port registers, not from its clock pins. Balance the
front end's and the FEC's clocks to that arrival. The Liberty views carry the
block's arcs against its clock pins.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``fe_data``, ``fe_valid``, ``fe_ctrl``
     - LCLKA or LCLKB
     - input delay 400 ps in mode A, 530 ps in mode B
   * - ``fec_data``, ``fec_valid``, ``fec_sof``, ``fec_lock``, ``fec_id``
     - FCLK
     - output delay 500 ps
   * - ``scan_in``, ``scan_out``
     - SCLK
     - input and output delay 2.5 ns in shift
   * - ``mode_sel``, ``lrst_n``, ``frst_n``
     - none
     - asynchronous, each reaches only a synchronizer
   * - ``test_mode``, ``scan_en``
     - none
     - static within a mode

Inside the block an input then has 570 ps of the cycle in mode A and 763 ps in
mode B, after the setup uncertainty, and an FEC output register has 470 ps to
its port.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels into
``build/visor_fsi/views/`` and ``build/visor_lane/views/``. The views are built
once the layout is routed. Until the routed layouts exist, ``make views`` stops
and names the first view that nothing builds yet.

.. list-table:: Views of the top
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``visor_fsi.gds``
   * - abstract
     - ``visor_fsi.lef``
   * - timing
     - ``visor_fsi_SS.lib``, ``visor_fsi_TT.lib``, ``visor_fsi_FF.lib``
   * - netlist
     - ``visor_fsi.v``
   * - parasitics
     - ``visor_fsi.spef``
   * - constraints
     - ``visor_fsi_func_a.sdc``, ``visor_fsi_func_b.sdc``,
       ``visor_fsi_shift.sdc``, each written by the timer from the mode's
       constraints

The lane's views have the same names with ``visor_lane``. You need them only to
rerun the block's own timing. The lookahead and FIFO memories have only a
typical Liberty view, so the memories' timing carries a 10% derate, and timing
figures that rest on them are estimates.

Supply and grid
---------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The lanes run their
grid up to M6. The top's grid joins them from M7 and rises to 1.6 um straps on
M8 and M9 every 10.8 um, and the M9 straps are the block's feed points. Connect
the chip's grid to the M9 straps.
Signals inside the block use M1 to M7. The static IR-drop target of 3% per rail
covers the block from its M9 straps (1.0% in the lanes and 2.0% at the top),
and it assumes 4 mW for each lookahead macro and 2 mW for each FIFO macro. The
chip's own drop to the straps comes on top of it.

Scan
----

The block has 20 scan chains. Chains ``4k`` to ``4k+3`` run through lane ``k``
and chains 16 to 19 through the top. To shift, hold ``test_mode`` high, which
selects SCLK in all five line clock muxes and in the FCLK mux, hold
``scan_en`` high, which also opens every clock gate, and keep ``lrst_n`` and
``frst_n`` high. The shift is timed at 200 MHz.

The scan flops are SDFH cells, which have only an inverted output, and no
inverter stands between them. A chain with an even number of flops therefore
returns its data true, and one with an odd number inverted. Each chain keeps to one clock domain, so the top's
FCLK chain is shorter than its line clock chains.

.. list-table:: Scan chains of the routed netlists (``make scan-shift-top``)
   :header-rows: 1

   * - chains
     - flops each
     - data at ``scan_out``
   * - 0, 4, 8, 12
     - 846
     - true
   * - the other lane chains (1 to 15)
     - 848
     - true
   * - 16, 17
     - 1,161
     - inverted
   * - 18
     - 1,160
     - true
   * - 19 (FCLK)
     - 544
     - true

The figures come from the scan shift simulation of the routed netlists of
run R08, and the chains are stitched again with every layout run, so take them
from the scan shift log of the netlist that you receive. The clock mux flops on the
raw clocks, the first stage of every synchronizer and every flop with an
asynchronous reset (the FIFO pointers among them) are not on a chain.
