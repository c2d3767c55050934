R27: the top's hold cells and repair buffers in R25
===================================================

R25's top carries 5,411 hold cells, more than its 4,312 flops, and 6,913
repair buffers (``rebuffer*``). This record sorts both by class on R25's own
databases, before any fix, and finds where they come from. The figures were
made with ``scripts/hold_classes.tcl`` on R25's build (the clean clone's build
folder, with R25's lane views), at 3 threads::

   LEVEL=visor_fsi VISOR_GRADE=1100 GLOBAL_ROUTE=1 REPAIR_SETUP=1 \
     LAYOUT_DB=build/visor_fsi/4_cts.odb $(PNR) scripts/hold_classes.tcl
   LEVEL=visor_fsi VISOR_GRADE=1100 LAYOUT_DB=build/visor_fsi/6_final.odb $(PNR) scripts/hold_classes.tcl
   LEVEL=visor_fsi VISOR_GRADE=1100 LAYOUT_DB=build/visor_fsi/3_place.odb $(PNR) scripts/hold_classes.tcl

A path's class is its start and its end: a lane pin, a macro pin, a scan input
(SI), a port, or a register by its unit (``channel`` is a channel's own
registers outside its deframer and FIFO, such as the capture registers). A
repair cell is classed by the starts and ends of every path through it.

Where the cells are added
-------------------------

``make cell-areas-visor_fsi`` on each stage of R25's top:

==========================  ==========  ================  ===============
stage                       hold cells  rebuffers         note
==========================  ==========  ================  ===============
placement (``3_place``)     0           8,661 (806 um2)   placed at 52.9%
clock tree (``4_1_cts``)    757         7,091
shift repair (``4_cts``)    958         6,913
routing (``5_route``)       4,599       6,913
final (``6_final``)         5,411       6,913             ECO added 812
==========================  ==========  ================  ===============

Two thirds of the hold cells come from the routing stage. On global routes,
before its repair, that stage read -464.8 ps of setup and -56.7 ps of hold.
Its setup repair resized 1,564 cells (998 of them to another Vt) and put in
338 hold cells in its own passes. Its hold repair then found 387 ends under
the 15 ps margin and put in 3,303 cells.

Hold ends before the routing stage's hold repair
-------------------------------------------------

The 387 ends under 15 ps at FF in func_a, on global routes after the setup
repair. Launch and capture are the clock arrivals of each class's worst path,
at the launching pin (a lane's clock pin, whose view then adds the lane's own
tree and clock-to-output) and at the capturing pin.

==============================  ====  ========  =========  ==========  ==============================================
class                           ends  worst ps  launch ps  capture ps  worst end
==============================  ====  ========  =========  ==========  ==============================================
lane -> channel                 191   -0.0      49.7       254.5       ``u_channel2.cap_cnt[8]``
lane -> sequencer               68    +6.2      51.1       252.3       ``u_sequencer.g_queue[3].u_queue.tail_data[19]``
deframer -> FIFO macro          55    -8.9      216.8      349.4       ``u_channel1.u_fifo.u_regfile_low`` ``wdata_in[51]``
deframer -> scan input          36    +4.0      217.9      268.1       ``u_channel1.read_valid`` SI
channel -> macro                14    +8.3      219.3      252.6       ``u_channel0.u_sram_even`` ``wd_in[72]``
sequencer -> scan input         8     +12.7     217.9      255.2       ``u_channel0.u_deframer.word_data[36]`` SI
channel -> scan input           5     +11.0     217.1      254.9       ``u_channel2.u_deframer.word_data[6]`` SI
FIFO -> scan input              3     +5.1      219.7      264.6       ``u_channel0.u_fifo.sof_flag[19]`` SI
FIFO -> macro                   2     +0.4      233.3      349.4       ``u_channel1.u_fifo.u_regfile_low`` ``waddr_in[0]``
lane -> synchronizer            2     +2.3      49.7       250.9       ``u_mode_ctrl.u_state_sync.stage[0][6]``
synchronizer -> synchronizer    2     +12.4     211.5      254.6       ``u_channel2.u_fifo.u_read_ptr_sync.stage[1][4]``
==============================  ====  ========  =========  ==========  ==============================================

Only two ends missed hold (the worst -8.9 ps, a FIFO macro's write data, whose
view asks 50 ps of hold). The other 385 met it by less than the margin. The
lanes' output buses lead: a lane pin gets its clock from the root, ahead of the
top's mux, and the lane's view adds its own tree, so such a path launches and
captures at nearly the same time.

Hold cells in R25's final layout
--------------------------------

==========================================  ==========
class                                       hold cells
==========================================  ==========
lanes' output buses into top registers      2,080
macro inputs                                1,621
scan inputs and shift paths                 1,005
other registers (sequencer, deframer)       534
synchronizers                               171
total                                       5,411
==========================================  ==========

The cells per end tell the cause. 387 ends that needed at most 24 ps got
3,303 cells, eight or nine each, where one cell gives 12 to 18 ps at FF. On
R25's routed layout, for example, ``u_channel2.cap_cnt[8]`` stood at -0.0 ps
before the repair and at +68.8 ps after it, behind five cells. The repair pads
each end by its own, more cautious reckoning of the wires ("wires taken a
little worse", in its log), and it keeps that reckoning whatever the margin:
on the release 1.5 netlist with R25's scripts, its hold repair on global routes
put in 2,775, 2,643 and 2,692 cells at margins of 0, 5 and 15 ps, and at
margin 0 the worst hold came out at +12.8 ps. The clock arrivals above are not
the cause: each class sits within the margin, and no class asks for more than
one or two cells.

A first probe removed R25's routing-stage hold cells one at a time, each where
the timer showed its paths keeping 15 ps without it, and took out 3,017 of
4,599 in 350 s, with the worst hold then at -0.4 ps (that version also took
cells on scan paths, which the shift stage needs). On the first build of
release 1.5, a second hold repair after such a removal put 3,027 cells back,
since the repair's reckoning, not the timer's, decides what it adds.

Repair buffers
--------------

=========================================  =================  ==============
class                                      at placement       final
=========================================  =================  ==============
macro inputs (lookahead and FIFO)          3,178              2,941
fanout of control and reset nets           2,730              2,261
FEC outputs (FIFO to output registers)     1,843              1,060
scan enable tree                           458                317
lane buses                                 447                328
mode controller                            5                  6
total                                      8,661              6,913
=========================================  =================  ==============

Timing-driven placement puts in most of them. Its log gives 793 um2 of buffers
and sizes for slew, load and fanout (+34.6%) before the first timing pass, and
the repair after placement added 64 buffers. The classes' causes:

- Macro inputs. A lookahead macro's data pins run along its 87 um edge, and a
  channel's write data and selects reach both macros of the pair. Channel 1's
  write data inverters stood at the north edge, 70 um from their pins, as the
  channel rows between the macros are full. The floorplan holds these.
- Control fanout. The read counters select among 128-bit words, and the
  placer buffers each select as a chain along the channel (14 buffers on
  ``u_channel2.read_cnt[0]``). The reset of the FIFO pointers is the same (15
  buffers from ``u_fifo_fclk_reset_sync``).
- FEC outputs. The output registers are held under their ports on the north
  edge, up to 116 um from the FIFO column. That wire needs its buffers wherever
  the registers stand. Each port also had a port buffer behind the inverter
  that follows its register (540 ports, 39 um2), which isolates nothing the
  inverter does not.
- Scan enable. The placer buffered the static scan enable as a timed net: 451
  buffers at a fanout of about 10 (48.2 um2), mostly BUFx3 and BUFx5.

What follows
------------

The fixes are judged in the next runs: hold cells that the timer shows are
not needed taken out once the wires are routed globally, no hold repair in the
ECO unless hold misses, delay cells for hold repair, no port buffers on the
FEC outputs, and the scan enable left out of the placer's buffering.

Not run
-------

The clock-tree and shift stages' own hold repairs (958 cells) were not classed
before repair, since their databases before repair are not kept. Their cells
are in the final-layout table.
