Visor-FSI integration notes
===========================

Visor-FSI sits between the leaf modem's front end and its FEC. It takes one
512-bit word of four subcarriers per line clock cycle from the front end, finds
each subcarrier's hub ID, frame phase and polarization swap, and passes the
payload of every locked subcarrier to the FEC on a second 512-bit bus in the
FEC's clock. You place it as one hard block in ASAP7 (``visor_fsi``). It
contains the four hardened lanes (``visor_lane``) and the 16 memory macros, so
you handle neither separately. The interface specification gives what the
block does at its ports, and the specification gives the design. These notes
give what you need to place, connect, time and test the block. Figures name the
run that produced them (runs/). R34 is release 1.7, built by make and signed
off in a clean clone with the outline, pins and scan chains described here,
and R35 its release run.

Changes
-------

Release 1.7 has release 1.6's RTL, constraints, outline, pins, scan chains and
lane, with a new top layout whose clock trees are release 1.6's. Its hold and
design-rule repairs add no cells that no end needs: the routing stage keeps
the hold cells that ``shift`` needs where the FIFO pointers cross between
clock branches, every pass of the final ECO pads only the ends that miss hold,
and the ECO sizes a hold cell that drives a net over a limit instead of
buffering the whole top again. The top carries 1,967 hold cells where release
1.6 had 3,407, and 246 other repair buffers where it had 1,012. The top's hold
at FF is +11.9 ps in every mode. Both levels pass sign-off and its release
bars at both grades (R34, R35). The block takes 158.0 mW searching and
157.2 mW locked at 1,000 MHz, and 173.4 mW and 172.5 mW at 1,100 MHz. The
hand-off views replace release 1.6's.

Release 1.6 mends the path of either reset to the FEC bus. Before, either reset
cleared both sides of the FIFOs at once, and the same signals were the
synchronous clears of ``fec_valid``, ``fec_sof``, ``fec_id`` and ``fec_lock``,
so a reset that fell just before an FCLK edge could leave an output
metastable, and ``frst_n`` reached the line side in the same way. Each side
now takes the other side's reset only through a two-flop synchronizer on its
own clock (Resets). The four outputs are low from the third FCLK rising edge
after either reset falls (the fourth at the latest), where release 1.5 gave
the first, and you need not ignore the bus around a reset. ``frst_n`` is now
taken on FCLK, so FCLK must run while a reset is low. The FIFO pointers are
scan flops now, so the top's chains have 1,046 flops where they
had 1,008 (Scan), and a last ECO pass in ``shift`` repairs the hold that their
crossing between clock branches leaves there. The outline, pins, lane and
constraints at the ports are release 1.5's, but the top's clock trees are new:
FCLK's mean arrival at the FEC side's port registers is 311.4 ps at SS, 27.7 ps
later than in release 1.5, so balance the FEC's clock to it (Clocks). The top's hold in ``shift`` at FF
rises from +0.8 ps to +14.0 ps. Both levels pass sign-off and its release bars
at both grades (R32, R33). The block takes 158.2 mW searching and 157.9 mW
locked at 1,000 MHz, and 173.7 mW and 173.3 mW at 1,100 MHz. The
hand-off views replace release 1.5's.

Release 1.5 adds spare cells to both levels for a later functional change in
the metal layers alone (Spare cells), and mends two faults of the top's RTL. A
LANE_EN write that changed the register in the cycle in which a lane's
confirming check report was decided turned the lane off but still loaded its
deframer, which then delivered every frame at that phase. The lock is now not
taken (Interface specification, Collisions). ``fec_lock`` was cleared
asynchronously by either reset, and it is now cleared on an FCLK edge like
``fec_valid``, ``fec_sof`` and ``fec_id`` (Resets). The outline, pins, scan
chains and constraints are release 1.4's. The top's hold cells fall from 5,411
to 1,330 (R27, R30), because the routing stage takes out the hold cells that
the globally routed wires show are not needed. The FEC output ports no longer
have port buffers: the inverter behind each FEC output register stands under
its port and drives it. Both levels end with an ECO on OpenROAD's extraction of
the routed layout, as sign-off extracts it, which sizes the drivers of nets
over a slew or load limit. Both levels pass sign-off and its release bars at
both grades (R30, R31). The block takes 158.0 mW searching and 157.3 mW
locked at 1,000 MHz, and 173.5 mW and 172.7 mW at 1,100 MHz. The hand-off views
replace release 1.4's.

Release 1.4 is one layout for two speed grades, 1,000 MHz and 1,100 MHz (LCLKA
and FCLK 909 ps, LCLKB 1,212 ps), with the same RTL, outline, pins and scan
chains as release 1.3. The layout is closed at the 1,100 MHz constraints, and
every 1,100 MHz bound is at least as tight as its 1,000 MHz one, so the same
GDS serves both. The lane is synthesized at high effort with a late derate of
1.10, and the top's FEC output registers stand in the rows under their ports
(R22). The FIFO macros' clock nets are kept short, by a driver at the end of
one pair's channel and by routing again any macro clock net that went the long
way round (R25). Both levels pass sign-off and its release bars at both grades
(R25, R26), with the 1,100 MHz grade's power and drop taken on a bench whose
clocks run at that grade. Its Liberty views hold at both grades, and its SDC
views are written at the grade that the build names (1,100 MHz unless you give
``GRADE=1000``).

Release 1.3 lowers the block's power in the search state, which start-up,
every mode switch and an ID of ID_MASK that is not on the line keep the lanes
in. The memory macros draw their clock-pin energy on every edge, enabled or
not, so each lookahead macro and each FIFO macro's read port now takes its
clock through a gate of its own, and the lookahead macro that is not being
written is read only while the deframer takes the words. The block's power in
the search state fell from 191.7 mW to 159.5 mW, and in the locked state it is
158.9 mW against 158.2 mW before (R18, R20).
THRESH's reset value of 10,368, which release 1.2 brought in as an ECO, now
stands in the RTL, and both levels are built from it. Nothing changes at the
ports: the outline, the pins, the scan chains, the port timing and the
registers are as in release 1.2. The hand-off views of both levels replace
release 1.2's.

Release 1.2 changed the reset value of THRESH from 6,144 to 10,368. At 6,144 a
lane could lock to the wrong ID where two training words overlap in part
(IDs 3 and 4 reach 6,528 from the training symbols alone). At 10,368 no pair of
IDs reaches THRESH in the scan of the training words against each other (R12).
If you write THRESH, set it to ``216*A`` for a training amplitude ``A`` at the
lane input, as the interface specification gives. It was made as an ECO on
release 1.1's routed top: three gates, eight nets routed again, and every other
cell and wire held (R15 to R17). It is rebuilt from commit ``0fb5eff`` with
``make signoff`` and ``make release-eco``.

Release 1.1 (R13, R14) took the RTL, outlines and pins of release 1.0 and
mended what a review of 1.0 found. Release 1.0 (R10, R11) passed the sign-off
command at both levels but was not signed off, because the top's utilization
at placement (53.3%) and the views check (input setup up to 114.8 ps
optimistic in the top's Liberty views) failed. In 1.1 the lane input buffers
are held under their ports through global placement, the views carry the
block's derates, the reset test covers every reset at every step of a FIFO
transfer, and the surviving mutants have a test or a proof. The design
review's tables give each fix.

Outline and pins
----------------

The block is 279.882 x 186.570 um, a 1.5:1 rectangle with its long edge north,
and its origin is the south-west corner. The outline and the place of every
signal pin are fixed figures in the layout settings of each level, so a change
of synthesis, a library or a constraint cannot move them. The floorplan stops
with an error instead of growing the die when the cells no longer fit. The abstract blocks every layer from
M1 to M9 over the whole outline, so you route around the block and connect to
its supply straps on M9. Both 512-bit buses enter on the north edge in the
order of the neighbour that they face, and every other signal enters on the
south edge.

.. list-table:: Pin groups
   :header-rows: 1

   * - pins
     - edge and layer
     - x from the west edge (um)
     - order from the west
   * - ``fe_data``, ``fe_valid``, ``fe_ctrl``
     - north, M7
     - 27.664 to 126.160
     - ``fe_data[0]`` to ``fe_data[511]`` in bit order, then ``fe_valid`` and
       ``fe_ctrl``. This is the front end's order, interleaved by symbol
       across the subcarriers (``fe_data[128s + 32k +: 32]`` is symbol ``s``
       of subcarrier ``k``)
   * - FEC group ``k`` (135 pins)
     - north, M5
     - from 171.072, 198.144, 225.024 and 251.904 for ``k`` = 0 to 3
     - ``fec_data[128k]`` to ``fec_data[128k+127]``, then ``fec_valid[k]``,
       ``fec_sof[k]``, ``fec_lock[k]`` and ``fec_id[4k]`` to ``fec_id[4k+3]``
   * - lane scan chains
     - south, M5
     - 160.284 to 163.260
     - ``scan_in[0]`` to ``scan_in[15]``, then ``scan_out[0]`` to
       ``scan_out[15]``
   * - clocks and controls
     - south, M5
     - 164.988 to 165.756
     - ``mode_sel``, ``lrst_n``, ``lclka``, ``lclkb``, ``fclk``, ``sclk``,
       ``test_mode``, ``scan_en``, ``frst_n``
   * - top scan chains
     - south, M5
     - 169.500 to 170.172
     - ``scan_in[16]`` to ``scan_in[19]``, then ``scan_out[16]`` to
       ``scan_out[19]``
   * - ``VDD``, ``VSS``
     - M9, vertical straps 1.6 um wide, 1.07 to 185.50 um in y
     - ``VSS`` from 4.28, ``VDD`` from 7.48, each every 10.8 um
     - ``VSS`` and ``VDD`` alternate

The signal pins stand at a pitch of 0.192 um, so each FEC group takes 25.9 um
and the front-end group 98.7 um. The top has 1,103 signal pins and each lane
351. Both pin tables were written from the routed layouts of R07 and R08, and
R13, R20, R23, R25, R30, R32 and R34 have every pin in the same place. The LEF view
gives the shape and layer of every pin, and you should take pin positions from
it.

Hand-off views
--------------

``make views`` writes the views of both levels, and builds the layouts first
where they are missing or out of date, from a clean checkout if need be. It
stops and names the first view that no rule builds. ``make signoff`` builds the
same views and then signs both levels off. The top's views are in
``build/visor_fsi/views/`` and the lane's in ``build/visor_lane/views/``, under
the same names with ``visor_lane``.

.. list-table:: Views of the top
   :header-rows: 1

   * - view
     - file
     - mode and corner
     - contents
   * - layout
     - ``visor_fsi.gds``
     - all
     - the top with the lanes' layouts merged in. The memory macros are empty
       cells, because the kit has no layout of them, so their layouts must be
       merged at chip assembly
   * - abstract
     - ``visor_fsi.lef``
     - all
     - outline, pins, M9 supply straps and the obstruction
   * - netlist
     - ``visor_fsi.v`` with ``visor_lane.v``
     - all
     - the routed netlist with the scan chains stitched, fill cells and taps
       left out. It instantiates ``visor_lane`` four times and the macros
       ``fakeram_256x128`` and ``fakeregfile_64x64`` eight times each
   * - parasitics
     - ``visor_fsi_SS.spef``, ``visor_fsi_TT.spef``, ``visor_fsi_FF.spef``,
       each with the lane's file of the same corner
     - one file for each corner
     - the top's wires and the lane's wires, extracted in OpenROAD from the
       routed DEF as the sign-off timing extracts them, and the wires that
       the timing views are written on. The kit has one set of extraction
       rules, so the three files of a level hold the same values
   * - constraints
     - ``visor_fsi_func_a.sdc``, ``visor_fsi_func_b.sdc``,
       ``visor_fsi_shift.sdc``
     - one file for each mode
     - the mode's constraints as the timer holds them. The port delays refer
       to the clock pin of one port register, whose arrival stands for the
       mean
   * - timing
     - ``visor_fsi_SS.lib``, ``visor_fsi_TT.lib``, ``visor_fsi_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), every mode
     - arcs to every clock pin, with no drivers, loads or port delays of
       their own. The setup and hold arcs carry the block's derates (Derates
       in the views). Each view is written with the libraries of its own corner
       alone, and the view step stops if a library of another corner is
       loaded. Select the mode by case analysis on ``test_mode`` and
       ``scan_en`` (0 in ``func_a`` and ``func_b``, 1 in ``shift``), and time
       each functional mode on its line clock

You need the lane's views only to time or simulate the block flat. For the
chip's own timing the top's Liberty views stand for the whole block.

``make check-views-grades`` times each level's Liberty views at SS, TT and FF
in ``func_a`` and ``func_b`` with the level's port constraints at each grade,
and compares every port path with the flat timing of the routed netlists. On
the layouts of R34, with the views written as Derates in the views describes,
every port with a port delay is within the check's margin at both levels and
both grades. The largest difference is +48.8 ps at the top (``scan_in[16]``,
``func_b``) and +25.0 ps at the lane (``s_chk_valid``), in setup at SS,
against 106.7 ps at 1,000 MHz and 100.6 ps at 1,100 MHz (R34).

Ports that carry only a bound (``lrst_n``, ``frst_n`` and ``mode_sel`` at the
top) are not carried by the views. Such a bound ends at the view's setup arc,
which counts from the clock pin with the synchronizer's clock insertion inside
it, so a view shows 150 to 325 ps more slack on these ports than the flat
timing. The check reports them apart and does not judge them. Their 400 ps
bounds (Port timing) are met in the flat timing of the block, not in the
views.

Derates in the views
--------------------

Each Liberty view is written with the block's own sign-off derates set: 5%
early and late on every cell and net, and 10% on the memory macros' own
delays. The timing model folds them into the setup and hold arcs, which hold
each input's path to its first register and the capture clock's insertion
inside the block, and into the minimum pulse width and period arcs. It writes
the clock-to-output and clock tree arcs without them. ``make
timing-model-derate`` shows both on one register behind buffered input and
clock paths: with the derates set, its setup and hold arcs grow by 5.3 to
12.0 ps across their tables, and its clock-to-output and clock tree arcs stay
as they were. Under a 5% derate of the chip, that view gave the case's flat
setup and hold slacks exactly and its output slack to 0.2 ps.

To count each derate once when you time the block from its views:

- Derate the view's delays with your own cell derate, as for any other cell.
  The clock-to-output arcs carry none of the block's derate, and the chip's
  derate stands for it.
- Leave the view's check arcs underated. ``set_timing_derate`` without a type
  derates delays only; a ``-cell_check`` derate on the view would count the
  block's derate twice.
- Do not set the view's delay derate to 1.0. Its clock-to-output arcs would
  then carry no derate at all, and in that case the output slack rose by
  6.9 ps.

Where your derate differs from 5%, the check arcs keep the block's 5% and the
clock-to-output arcs take yours. The timing model leaves every derate out of
the clock-to-output arcs, the memory macros' wider one too, but no port is
timed through a macro (Memory models), so no arc of the views loses it.

Time the front end's launch and the FEC's capture on your own clock tree with
your own derate, balanced to the mean arrival in Clocks. Do not balance to the
midpoint of a view's clock tree arcs, which lies earlier: 355.7 ps against the
mean of 377.6 ps for LCLKA at SS in the top's view. The check's wrapper counts
the port delays from that midpoint with no derate, where the flat timing
counts them from the derated arrival at a reference register. The check's
remaining difference is therefore the same on every front-end input of a mode (52.6 to
52.8 ps at SS in mode A, 3.7 to 3.9 ps in hold), and the arcs themselves
agree with the flat timing.

Clocks
------

The block is signed off on one layout at two speed grades, 1,000 MHz and
1,100 MHz, which differ only in their periods, port budgets and the power
assumed for the macros. Figures of the 1,100 MHz grade stand in parentheses.

.. list-table:: Clock ports
   :header-rows: 1

   * - port
     - frequency
     - source
     - use
   * - ``lclka``
     - 1.0 GHz (1.1 GHz)
     - PLL divider A
     - line clock in mode A (4 GBd subcarriers, 4.4 GBd at 1.1 GHz)
   * - ``lclkb``
     - 750 MHz (825 MHz)
     - PLL divider B
     - line clock in mode B (3 GBd subcarriers, 3.3 GBd at 825 MHz)
   * - ``fclk``
     - 1.0 GHz (1.1 GHz)
     - the FEC's PLL
     - FIFO read side and FEC bus, asynchronous to both line clocks
   * - ``sclk``
     - 200 MHz
     - test controller
     - scan shift, selected by ``test_mode``

The block makes its line clock from ``lclka`` or ``lclkb`` in five glitch-free
muxes, one at the top and one in each lane, so you route both raw clocks to the
block and select the mode with ``mode_sel``. A mux turns its old clock off with
two edges of that clock and its new clock on with two to three edges of the new
one, so both line clocks must run while a mode switch takes place. LCLKA must
run for the line side to leave reset, because the muxes always restart on
LCLKA. FCLK must run for the FEC bus and for the FIFOs to leave reset.

The block's constraints count every port budget from the mean arrival of the
clock at the block's own port registers. Balance the front end's and the FEC's
clocks to that arrival. The figures below are flat through both levels at SS
with the 5% derates (``make flat-timing``). The mean is taken over every
register and macro clock pin of the clock, each at the midpoint of its early
and late arrival.

.. list-table:: Clock insertion delay and skew through both levels
   :header-rows: 1

   * - clock and mode
     - insertion delay (limit 600 ps)
     - skew (limit 100 ps)
     - run
   * - LCLKA, ``func_a``
     - 436.7 ps
     - 86.8 ps
     - R34
   * - LCLKB, ``func_b``
     - 416.4 ps
     - 85.1 ps
     - R34
   * - FCLK, ``func_a`` and ``func_b``
     - 336.8 ps
     - 56.6 ps
     - R34

At the top's port registers, the sign-off clock check of R34 reads a mean
arrival of 311.6 ps for FCLK at SS (230.6 ps at TT and 184.2 ps at FF) over
the FEC side's 541 port registers, and 457.4 ps for SCLK in ``shift``. The
largest spread of the port registers around their mean is 18.2 ps (SCLK at
FF), against 5% of the period (45 ps at 1,100 MHz). The sample bus's port registers
sit in the lanes, and their arrival is not reported apart from the others.

Port timing
-----------

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - mode
     - clock
     - delay outside the block, max and min
     - left inside the block
   * - ``fe_data``, ``fe_valid``, ``fe_ctrl``
     - ``func_a``
     - LCLKA
     - 400 ps (364 ps), 0
     - 570 ps (515 ps)
   * - ``fe_data``, ``fe_valid``, ``fe_ctrl``
     - ``func_b``
     - LCLKB
     - 530 ps (482 ps), 0
     - 763 ps (690 ps)
   * - ``fec_data``, ``fec_valid``, ``fec_sof``, ``fec_lock``, ``fec_id``
     - ``func_a``, ``func_b``
     - FCLK
     - 500 ps (455 ps), 0
     - 470 ps (424 ps)
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - SCLK
     - 2.5 ns, 0
     - 2.46 ns
   * - ``mode_sel``, ``lrst_n``, ``frst_n``
     - all
     - none
     - asynchronous, each reaches only a synchronizer within 400 ps
     - 
   * - ``test_mode``, ``scan_en``
     - all
     - none
     - static within a mode
     - 

Figures in parentheses hold at the 1,100 MHz grade. The time left inside is
the period less the outside delay and the setup uncertainty. A minimum delay of 0 means that hold is met inside the block with
no delay outside it. The sample bus and the FEC bus carry nothing in
``shift``, and the scan ports nothing in the functional modes. Their
constraints there only keep them timed.

Resets
------

``lrst_n`` resets the line side and ``frst_n`` the FCLK side. Both are active
low and asynchronous at the pins. ``lrst_n`` asserts on the line side at once,
``frst_n`` is taken by a synchronizer on FCLK, and the block releases each on
its own clocks, so you may drive them from any clock or none. FCLK must run
while either reset is low. The order of assertion and release is free.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - least time low
   * - ``lrst_n`` alone
     - 8.0 ns
   * - ``frst_n`` alone
     - 4.0 ns
   * - both together
     - 8.0 ns

After ``lrst_n`` rises, the block takes its first word in the cycle that ends
with the ninth rising LCLKA edge, or the tenth when the rise meets the setup
window of the reset synchronizers. Words before it are ignored, and a
configuration packet may start in that cycle. A line reset returns the
configuration registers to their reset values, so send your configuration
packets again after it. With ``mode_sel`` high at the release, the block starts
in mode A and switches to B at once (Mode switch). An FCLK reset alone leaves
the search and the locks running, and the FEC sees its next word at the next
frame start, with ``fec_sof``.

Either reset empties the FIFOs. A line reset clears their line side at once,
and an FCLK reset reaches the line side as a request that FCLK holds until the
line side's FIFO reset is seen back on FCLK. Each side takes the other side's
reset only through a two-flop synchronizer on its own clock, and its pointers
clear on that clock. ``fec_valid``, ``fec_sof``, ``fec_id`` and ``fec_lock``
are low from the third FCLK rising edge after either reset falls at its pin
(the fourth at the latest, when the fall meets the synchronizer's setup window)
until the FIFOs' read side leaves reset. Words delivered before that edge are
whole words of the stream, so you need not ignore the bus around a reset. The
read side leaves reset two FCLK edges after the line side has, and the line
side leaves only after both resets are high, so nothing reaches the FEC bus
until ``lrst_n`` and ``frst_n`` are both high. While FCLK is stopped the
outputs hold their values.

Mode switch
-----------

``mode_sel`` selects LCLKB when high. It is asynchronous, and you may change it
at any time. To switch the modem from one subcarrier plan to the other:

#. Keep both line clocks running.
#. Change ``mode_sel`` when the front end changes its plan. Words on the sample
   bus up to the cycle of the change are taken, or up to the next cycle when
   the change meets the setup window of the mode synchronizer. Later words are
   dropped.
#. The switch ends 30.7 to 33.0 ns (A to B) or 34.7 to 37.0 ns (B to A) after
   the change. The lanes' clear ends three cycles of the new clock later, so
   the block takes words again from 34.7 to 37.0 ns (A to B) or 37.7 to
   40.0 ns (B to A) after the change.
#. Leave ``mode_sel`` stable until the switch has ended. A change during a
   switch is taken up after it, which starts a second switch.

Every lock drops, and ``fec_lock`` falls for every subcarrier within a few
cycles of the change. Words already in the FIFOs are still delivered, so the
last frame before the switch can be shorter than 496 words, and it has no
marker of its own. ``fec_valid`` stays low until a subcarrier locks again, and
its next frame starts with ``fec_sof``. Each lane restarts its search from the
last ID that it locked in the new mode. A subcarrier that returns to a mode
with its ID unchanged is found within the ten search steps of that ID and
confirmed in the next frame, about 12 frames, against a full search of 160.5
frames.

The switch was simulated on the routed netlists of both levels with traffic on
the bus (``make mode-switch``), from A to B and back, with the cell delays and
parasitics of each corner. The statement of work allows no mux output pulse
under 450 ps and asks for lock within one full search after the return.

.. list-table:: Shortest mux output pulse on the routed netlists
   :header-rows: 1

   * - delays
     - shortest pulse (limit 450 ps)
     - run
   * - SS, seeds 1 to 3
     - 485 ps
     - R34
   * - TT, seed 1
     - 490 ps
     - R34
   * - FF, seeds 1 to 3
     - 492 ps
     - R34

The relock is judged in the run with zero-delay cells that precedes each
delayed run, on the same netlists. The longest relock after the
return was 5.04 us against the 82.26 us of one full search in
mode A (R34). Each seed switches once in each direction, and the seed changes
the data and not the phase of the switch. These runs use the 1,000 MHz
grade's clocks.

The phase sweep (``make mode-switch-sweep-grades``) switches at 32 phases in
each direction, by delaying the idle clock before each switch, at either
grade's clocks, with SS and FF delays, and reads every mux output. It checks
the pulses and that the switch ends, not the outputs or the relock.

.. list-table:: Shortest mux output pulse over 32 phases each way (R34)
   :header-rows: 1

   * - grade
     - SS
     - FF
     - limit
   * - 1,000 MHz
     - 484 ps
     - 491 ps
     - 450 ps
   * - 1,100 MHz
     - 439 ps
     - 446 ps
     - 409 ps

At every phase the shortest pulse is the line clock's own low phase, trimmed
by the tree ahead of the lanes' scan muxes.

Scan
----

The block has 20 scan chains. Chain ``n`` enters at ``scan_in[n]`` and leaves
at ``scan_out[n]``. Chains ``4k`` to ``4k+3`` run through lane ``k`` and chains
16 to 19 through the top. To shift, hold ``test_mode`` high, which
selects SCLK in the five line clock muxes and in the FCLK mux, hold
``scan_en`` high, which also opens every clock gate, and keep ``lrst_n`` and
``frst_n`` high. The shift is timed at 200 MHz.

The scan flops are SDFH cells, which have only an inverted output, and no
inverter stands between them. A chain with an even number of flops therefore
returns its data true, and one with an odd number inverted.

.. list-table:: Scan chains of the routed netlists (R34)
   :header-rows: 1

   * - chains
     - flops each
     - data at ``scan_out``
   * - 0, 4, 8, 12
     - 841
     - inverted
   * - the other lane chains (1 to 15)
     - 843
     - inverted
   * - 16, 17, 18
     - 1,046
     - true
   * - 19
     - 1,044 (line flops, the lock-up latch, then the FCLK flops)
     - true

The chains hold 17,662 flops in all, 3,370 in each lane and 4,182 at the top.
The longest chain has 1,046 flops, so one load takes 1,046 SCLK cycles
(5.23 us at 200 MHz). The chains are stitched again with every layout run, so
take their lengths from the scan shift log of the netlist that you receive.
The clock mux flops on the raw clocks, the first stage of every synchronizer,
every flop with an asynchronous reset (the lock flags and the line side's FIFO
reset among them) and the
spare flops (Spare cells) are on no chain.

The top's chains do not keep to one clock domain, because every flop runs on
SCLK in shift. The top's flops are stitched as one order, line flops first and
FCLK flops last, and cut into four chains of nearly equal length. Chain 19
therefore passes from a flop on the line clock branch to one on the FCLK
branch, through a lock-up latch (``scan_lockup_19_0``) that is open while SCLK
is low. The latch holds the shift data until SCLK falls, so shift hold at that
step does not depend on the skew between the two branches. The latch does not
invert, and its clock pin hangs on the leaf of the flop before it. In the
functional modes ``scan_in[19]`` feeds line flops and is timed on the line
clock, and ``scan_out[19]`` on FCLK.

Spare cells
-----------

From release 1.5 both levels carry spare cells for a functional change in the
metal layers alone. They stand in clusters after placement, each cluster
within 30 um of every cell of the control units that it serves: 19 clusters at
the top (sequencer, configuration parser, deframers, FIFO control and mode
controller) and 2 in each lane (search schedule, report path and clock mux),
R34. The farthest control cell lies 25.81 um from a complete cluster at the top
and 24.85 um in the lane.

.. list-table:: Spare cells of each level (R34)
   :header-rows: 1

   * - level
     - clusters
     - flops (SDFHx1, DFFASRHQNx1)
     - gates
     - of them
   * - top
     - 19
     - 19, 19
     - 228
     - ICGx2, NAND2, NOR2, AOI21, OAI21, OAI22, XOR2, BUFx2 19 each, AO32
       and INVx2 38 each
   * - lane (each of four)
     - 2
     - 4, 2
     - 32
     - NAND2, NOR2, AOI21, OAI21, OAI22, XOR2, BUFx2 2 each, AO32 6, INVx2 12

A spare is named ``spare_<cluster>_<kind>_<n>``, and its cluster's tie cells
``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``. Every input is tied
through the cluster's own tie cells (the DFFASRHQN's set and reset high, every
other input low, flop clocks included), and every output is open. The spares
are FIRM in the layout database and, but for the flops, marked dont-touch. A
change that uses one reconnects its pins in the metal layers and leaves its
place, so the sign-off command's frozen check with the base layers kept can
judge it. An SDFH spare joins a scan chain only if the change also moves the
next flop's scan input onto it, and the chain then grows by one flop. The
spares' leakage, which ``make power-breakdown`` reports apart, is 40.6 nW at
the top and 5.2 nW in each lane (R34).

Power and supply
----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The lanes run their
grid up to M6, and the top's grid joins them from M7 and rises to the M9 straps,
which are the block's feed points. Connect the chip's grid to every M9 strap.

The statement of work allows 3% static IR drop per rail. The block takes it
from its M9 straps inward, 1.0% in the lanes and 2.0% at the top, because their
drops add. Your own drop to the straps comes on top of it. The analysis assumes
4 mW for each lookahead macro and 2 mW for each FIFO macro, and the top draws
each lane's current from the lane's own run.

A searching lane toggles every search correlator on every word, while a locked
lane's search slots are clock-gated. All lanes search after start-up and after
every mode switch, and a lane goes on searching for as long as an ID of
ID_MASK is not on the line, which is normal operation. The bench's workload
run first names four IDs in ID_MASK that no subcarrier carries, so every lane
searches from 545.5 to 2,593.6 ns, and then delivers frames with every lane
locked from 20,019.5 to 23,091.5 ns. At 1,100 MHz the grade's bench runs the
same workload on clocks 10% faster (497.4 to 2,361.0 ns and 18,218.7 to
21,014.2 ns). Both windows are timed at TT in ``func_a``, on the routed
netlists with the workload's activity.

The figures below are release 1.7's (R34), at TT in ``func_a``. Use the search
state for the supply's worst case and the locked state for the leaf's running
power. The memories' share is an estimate: their Liberty gives the clock-pin
and pin energies of the kit's memory models, and the limits add 4 mW for each
lookahead macro and 2 mW for each FIFO macro at every instance (4.4 mW and
2.2 mW at 1,100 MHz).

.. list-table:: Power budget by state at 1,000 MHz (``make power-breakdown``)
   :header-rows: 1

   * - part
     - searching
     - locked
   * - four lanes (16.05 mW and 4.84 mW each)
     - 64.2 mW
     - 19.3 mW
   * - sixteen macros, Liberty
     - 34.5 mW
     - 67.2 mW
   * - sixteen macros, assumed by the limits
     - 48.0 mW
     - 48.0 mW
   * - top clock network, with the register clock pins
     - 3.9 mW
     - 6.2 mW
   * - top registers, logic, repair and hold buffers
     - 7.3 mW
     - 16.5 mW
   * - block
     - 158.0 mW
     - 157.2 mW

At 1,100 MHz each lane takes 17.64 mW searching and 5.31 mW locked, and the
block 173.4 mW and 172.5 mW, with 52.8 mW assumed for the macros.

.. list-table:: Static IR drop by state (VDD / VSS, R34)
   :header-rows: 1

   * - grade and state
     - lane (share 1.0%)
     - top (share 2.0%)
   * - 1,000 MHz, searching
     - 0.322% / 0.353%
     - 1.484% / 1.588%
   * - 1,000 MHz, locked
     - 0.316% / 0.353%
     - 1.345% / 1.210%
   * - 1,100 MHz, searching
     - 0.354% / 0.388%
     - 1.631% / 1.745%
   * - 1,100 MHz, locked
     - 0.347% / 0.388%
     - 1.476% / 1.329%

The memories draw their clock energy on every edge, so each lookahead macro's
clock and each FIFO macro's read clock is gated to its accesses. In the search
state no lookahead word is read and no FIFO word is written or read, which
saved 32.4 mW against release 1.2's layout built the same way (191.7 mW, R18,
R20). In the locked state every lookahead macro is accessed in every cycle and
each FIFO port in 97% of them, so the block takes about what it did (158.2 mW).
The FIFO macros' write clocks run ungated. ``make power-breakdown`` gives each
level's power by group and by unit in both states.

Memory models
-------------

The lookahead macros (``fakeram_256x128``) and the FIFO macros
(``fakeregfile_64x64``) come with a typical Liberty view only. The block's
timing at SS and FF uses those typical delays with a derate of 10% on the
macros' own delays, in place of the 5% on every other cell. These figures rest
on the typical views and are estimates:

- setup and hold of every path into and out of a macro at SS and FF, and with
  them the hold cells that the hold repair placed before macro pins
- the macros' share of the block power in both states, and the 4 mW and
  2 mW that the drop analysis assumes for them

No port of the block is timed through a macro, because the FEC outputs leave
registers that the FIFO read data feeds.

The crossings inside the FIFO register files were not searched, because the
macros are black boxes to the crossing check.

Known limitations
-----------------

Power and the memories
~~~~~~~~~~~~~~~~~~~~~~

- The block takes 157.16 mW in the locked state at 1,000 MHz (R34). Release
  1.3's goal of at most 142.42 mW, 10% below the baseline's
  158.24 mW (R18), is missed and stays open in ``signoff/pending``. In the
  locked state every lookahead macro is written or read in every cycle and
  each FIFO port carries 496 of every 512 words, so the clock gates save
  little there (Power and supply). The limits' 48 mW for the macros, the
  memories' 67.2 mW of Liberty power and the lanes' 19.3 mW leave 22.6 mW to
  the top's own logic (R34), which would have to fall by two thirds to meet the
  goal. The three attempts of R19 each came within 0.7 mW of the baseline. The
  1,000 MHz grade's own goals, at most 3% over release 1.3 in each state, are
  met (157.98 mW searching and 157.16 mW locked, R34).
- The FIFO macros' write clocks are not gated. With gates there, the eight
  gates in the north-east corner set the line clock's tree latency, and its
  skew through both levels came out at 102.5 ps (R19). Those write clocks drew
  21.5 mW of the baseline's search state.
- The memory macros are empty cells in the GDS and have typical timing views
  only (Memory models). Their power is an estimate: their Liberty gives the
  clock-pin and pin energies of the kit's memory models, and the limits add
  4 mW for each lookahead macro and 2 mW for each FIFO macro.
- The locked runs (``make signoff-locked``) take the top's power and drop
  alone, with its goals at 1,000 MHz. The limits' goals on throughput and die
  area, which the top's whole runs judge, therefore show there as not
  measured, and at 1,000 MHz they stand under the same open row.

Views and layout checks
~~~~~~~~~~~~~~~~~~~~~~~

- The Liberty views do not carry the bounds of ``lrst_n``, ``frst_n`` and
  ``mode_sel`` (Hand-off views). Their clock-to-output arcs would not carry
  the memory macros' 10% derate, should a port path ever pass a macro (Derates
  in the views). The three SPEF files of a level come from one extraction with
  the kit's one set of rules, so they do not differ between corners.
- The DRC check ran the deck on 107 of the top's 532 windows and 36 of the
  lane's 85, as the sign-off command draws them, and the kit has no antenna
  rules.
- The four lane instances in ``visor_fsi.sv`` are written out one by one, and
  the lane's and the top's clock-tree and routing scripts repeat some steps.

Benches and simulation
~~~~~~~~~~~~~~~~~~~~~~

- The 1,100 MHz grade's bench is the locked testbench with three clock
  constants changed (LCLKB and FCLK scaled to the grade), and its classes
  count each FCLK edge of the lock delay that the scoreboard allows as
  0.909 ns instead of 1 ns (run record "Lock delay of the 1,100 MHz grade's bench").
  Its checks are therefore those of the locked bench at the grade's clocks.
  The grade's power, drop and gate-level runs use it, so sign-off exercises
  the netlists with the locked bench at 1,000 MHz and with the grade's bench
  at 1,100 MHz. In the simulator of ``make sim``, the grade's run
  ``+test=resets,check_clear,fifo_resets`` fails. After a line and FCLK reset
  in the first synchronizer stage cycle, lane 0 does not lock within the 3,084
  cycles that the bench allows. Sign-off's runs of the same bench pass, and
  all twelve runs pass in that simulator at 1,000 MHz. The cause is in the
  bench: that simulator makes LCLKA's half period 455 ps, so ``lrst_n`` rises
  19 ps after an LCLKA edge, and the bench, which drives each word 50 ps after
  an edge, sends every word after the release one cycle early. The
  configuration packet's header then falls in the cycle that ends with the
  eighth LCLKA rise after the release, before the first word that the block
  takes, in the cycle that ends with the ninth (interface specification,
  Resets). The block drops the packet as specified, and lane 0 searches with
  the reset values of ID_MASK and LANE_EN. No make target runs the grade's bench in that simulator.
- The design's assertions are checked in the simulator's runs of the bench
  (``make sim``, ``make fourstate``). Sign-off builds its bench runs without
  assertions.
- The mode switch with traffic (``make mode-switch``) runs on the locked bench
  at the 1,000 MHz grade's clocks only, with seeds 1 to 3 at SS and FF and
  seed 1 at TT. Each seed switches once each way, and the seed changes the
  data, not the phase of the switch, so the three seeds at SS and FF gave the
  same shortest pulse. The phase sweep (``make mode-switch-sweep GRADE=1000``
  or ``GRADE=1100``) switches at 32 phases each way with SS and FF delays at
  either grade. It checks the pulses and that the switch ends, but not the
  outputs or the relock. On release 1.3's netlists no pulse came under the
  limit at either grade (run record "Mode switch at every phase on release
  1.3's netlists").
- ``+test=fifo_resets`` meets each reset in a random state that traffic and
  register writes reach, not in an arbitrary one, because the bench never sets
  the block's flops. In the sign-off runs the flops start from random values
  only on the netlists. From random start values, 3 of 40 seeds in the
  simulator's two-state mode and 1 of 40 in Verilator miss the bench's first
  lock. When the output of the mode controller's reset synchronizer is low
  from the start, its ``clk_sel`` holds a power-up 1 until the first line
  clock edge, because a simulator applies an asynchronous reset only on a
  falling reset edge or a clock edge. The block then leaves reset on LCLKB and
  loses the first configuration packet. Hardware resets on the level. The
  design's assertions wait for the reset that clears the registers they read,
  and none fired in these 80 runs (run record "fifo_resets from random start
  values").
- THRESH's reset value of 10,368 holds for a training amplitude of 48 at the
  lane input. At another amplitude THRESH must be written to ``216*A`` (R12).

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

- The same five mutants survive the sign-off draws of R20, R23 and R25, and
  four of them survive R30's, R32's and R34's, which did not draw the fifth. Two of the lane's
  30 mutants survive, the buffered check report's send condition held at 0
  (``visor_lane_report``) and slot 6's ``last_slot`` load value. At the top one
  of 30 mutants survives (the FIFO read gate's enable held high at the macro),
  and one or two of 20 control mutants (the lane's ``best_swap`` condition,
  and in R20 to R25 a lag slot's ``window[4]`` inverted). ``make formal`` proves
  each of the five to change nothing at the block's ports (run record
  "Surviving mutants: new tests and equivalence proofs"; the read gate's proof
  was added after R20), and the mutant checks still count them as survivors.
- The lane's mutant in which ``u_clock_mux.u_rst_a.stage`` is never reset
  shows at no port while LCLKA runs, so it survives the design bench. The line
  reset test (``tests/line_reset``, ``make line-reset-test``) stops LCLKA in
  test mode, resets the line, switches to LCLKB and fails on the mutant. It
  runs as an extra bench of the lane, so sign-off's draw catches the mutant
  (28 of 30 in a run of the lane's bench and mutant checks, R25), but a
  release counts the design bench alone, where it stays a survivor (R24, R26).
- A mutant that drops the ``set_valid`` term of the deframer's read request
  skips one read when settings reach an idle deframer, and no bench run can
  catch it. ``make formal`` proves (``read_request``) that every word that the
  deframer passes to the FIFO was still read, provided that settings never
  arrive in the cycle that reads their start word. The RTL's decision latency
  (10 to 17 cycles) keeps them at least 49 reads ahead, and the deframer's
  assertion ``settings_before_start`` checks it in every run of ``make sim``.
  Settings right at the specification's deadline would need the term, so it
  stays, and the mutant checks count the mutant as a survivor if they draw it.
- A lane mutant that loads the buffered check report in every cycle except
  the one that stores a report (``visor_lane_report``, ``if (store_check)``
  inverted) passes all ten runs of the lane testbench in the project's
  simulator. In its ``check_held`` test, every check report that the full
  buffer drops comes from the same arming and the same training word as the
  buffered one, so
  the words that the mutant loads equal the stored ones. The check buffer test
  (``tests/check_buffer``, ``make check-buffer-test``) holds the link from the
  start, so that the first check report waits on the link and the second in
  the buffer, and makes the dropped reports differ from the buffered one: a
  new arming at another ID and phase (``+case=rearm``, two reports dropped)
  or a frame without its training word (``+case=lost``, one dropped). It
  compares the link with its model in every cycle, at seeds 1 and 2 of each
  case. All four runs fail on that mutant, by the payload of the report sent
  from the buffer alone (``make check-buffer-test-case``). The test runs as an
  extra bench of the lane at both grades, so it counts in sign-off's mutant
  and coverage checks but not at a release.
- The lane testbench (``tb/visor_lane_tb.sv``) reaches every line of the lane
  (R20, R23, R25), but it runs as an extra bench, so it does not count at a
  release and does not run on the lane's netlists. The top's testbench alone
  reaches 96.7% of the lane's lines. The lane testbench cannot be the lane's
  design bench, because the lane's power is judged on the block's workload,
  which only the top's testbench runs, and a design has one bench. The overlap
  tests at seeds 3 to 5 also run as an extra bench of the top, since the
  design's bench takes twelve runs at most.
