Mode switch at every phase on release 1.3's netlists
====================================================

``make mode-switch`` switches A to B and back once per seed, and every seed
meets the clocks at the same phase, so its three seeds at SS all gave 490 ps in
R20. This run switched at 32 phases each way on the same routed netlists, at
both speed grades, with the delays of SS and FF. No mux output pulse came under
the limit at any phase, and every switch ended with the new clock at the line
registers of the top and of each lane.

What was run
------------

The targets ran with the bench, scripts and targets of commit ``b0045c5``, one after another, with
``MODE_SWITCH_TOP``, ``MODE_SWITCH_LANE``, ``SIGNOFF_TOP`` and
``MODE_SWITCH_PARASITICS`` pointed at the netlists and sign-off parasitics in
release 1.3's build folder (the layouts of R20):

.. code-block:: text

   make mode-switch-sweep GRADE=1000
   make mode-switch-sweep GRADE=1100
   make mode-switch-sweep-case

Each run of the sweep is one simulation of the routed top with its four routed
lanes, with the cell and wire delays of one corner written from the sign-off
parasitics in the same way as for ``make mode-switch``. Before each switch the
bench delays the clock that no mux passes, so that its rising edges come k/32
of its own period after an edge of the running clock (k = 0 to 31). It then
changes ``mode_sel`` half a cycle after an edge of the running clock. The phase
in the table is the time from the running clock's last rising edge before the
change to the new clock's next rising edge, at the ports.

The offset of the request does not set the phase. The mode controller takes
``mode_sel`` through a synchronizer on the running clock, and the switch runs
on that clock's edges until the select changes, so a request at any offset
starts the same sequence at one of its edges. LCLKA and LCLKB keep a ratio of
4 to 3, so fixed clocks offer four such edges in each common period from A to
B and three from B to A, and a sweep of the request offset alone would reach
only four and three phases. Delaying the idle clock reaches any phase, which
stands for a chip whose clock dividers start at that offset.

.. list-table:: Distinct phases of the switches, in 10 ps bins (32 switches each way)
   :header-rows: 1

   * - grade
     - A to B, against LCLKA
     - A to B, against LCLKB
     - B to A, against LCLKA
     - B to A, against LCLKB
   * - 1,000 MHz
     - 24
     - 32
     - 32
     - 32
   * - 1,100 MHz
     - 25
     - 32
     - 32
     - 32

From A to B the new clock's phases span LCLKB's period, and those above one
LCLKA period fold back onto the first ones against LCLKA, hence 24 and 25.

Results
-------

.. list-table:: Shortest pulse at each mux output over 64 switches
   :header-rows: 1

   * - mux output
     - 1,000 MHz, SS
     - 1,000 MHz, FF
     - 1,100 MHz, SS
     - 1,100 MHz, FF
   * - ``u_clock_mux.u_or``
     - 496 ps
     - 496 ps
     - 451 ps
     - 451 ps
   * - ``u_clock_mux.u_scan_mux.u_mux``
     - 491 ps
     - 494 ps
     - 446 ps
     - 449 ps
   * - ``u_fclk_mux.u_mux``
     - 498 ps
     - 499 ps
     - 452 ps
     - 453 ps
   * - ``u_lane0.u_clock_mux.u_or``
     - 495 ps
     - 495 ps
     - 450 ps
     - 450 ps
   * - ``u_lane0.u_clock_mux.u_scan_mux.u_mux``
     - 490 ps
     - 492 ps
     - 445 ps
     - 447 ps
   * - ``u_lane1.u_clock_mux.u_or``
     - 494 ps
     - 494 ps
     - 449 ps
     - 449 ps
   * - ``u_lane1.u_clock_mux.u_scan_mux.u_mux``
     - 489 ps
     - 491 ps
     - 444 ps
     - 446 ps
   * - ``u_lane2.u_clock_mux.u_or``
     - 494 ps
     - 495 ps
     - 449 ps
     - 450 ps
   * - ``u_lane2.u_clock_mux.u_scan_mux.u_mux``
     - 489 ps
     - 492 ps
     - 444 ps
     - 447 ps
   * - ``u_lane3.u_clock_mux.u_or``
     - 494 ps
     - 495 ps
     - 449 ps
     - 450 ps
   * - ``u_lane3.u_clock_mux.u_scan_mux.u_mux``
     - 489 ps
     - 492 ps
     - 444 ps
     - 447 ps
   * - limit
     - 450 ps
     - 450 ps
     - 409 ps
     - 409 ps

Every shortest pulse is a low pulse. At the line muxes it is LCLKA's low phase
(500 ps, and 454 ps at 1,100 MHz, where the bench rounds the 454.5 ps half
period to 455 ps high and 454 ps low) narrowed by the tree ahead of the mux,
and at the FCLK mux it is FCLK's.
It does not depend on the phase: at 1,000 MHz the lane muxes gave 489 ps in 4
of the 64 switches and 490 ps in the others, because after a move the bench's
edges fall on the 1 ps time step differently. The switch itself makes no short
pulse. The line clock stops at the top's mux for 1.4 to 3.8 ns at each switch:

.. list-table:: Switch time at the lane ports and clock stop at the top's mux, over 32 phases
   :header-rows: 1

   * - grade and corner
     - A to B
     - B to A
   * - 1,000 MHz, SS
     - 32.0 to 33.3 ns, stop 2.46 to 3.75 ns
     - 36.2 to 37.2 ns, stop 1.67 to 2.64 ns
   * - 1,000 MHz, FF
     - 31.7 to 32.9 ns, stop 2.33 to 3.63 ns
     - 35.8 to 36.8 ns, stop 1.49 to 2.46 ns
   * - 1,100 MHz, SS
     - 29.2 to 30.4 ns, stop 2.28 to 3.45 ns
     - 33.0 to 33.9 ns, stop 1.55 to 2.43 ns
   * - 1,100 MHz, FF
     - 28.8 to 30.0 ns, stop 2.12 to 3.30 ns
     - 32.6 to 33.5 ns, stop 1.39 to 2.27 ns

The switch time runs up to 0.4 ns past the specification's 20 to 21 old and 8
to 9 new cycles (33.0 and 37.0 ns at 1,000 MHz), because it is taken at the
lane port's flush and so includes the line clock's insertion delay and the
flush register's clock-to-output delay. That is within the one cycle of each
clock that the bench allows for a synchronizer whose setup window is met.

Against ``make mode-switch`` of R20, which met one phase:

.. list-table:: Shortest mux output pulse
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``make mode-switch``, R20, seeds 1 to 3, 1,000 MHz
     - 490 ps
     - 492 ps
   * - ``make mode-switch-sweep GRADE=1000``, 32 phases each way
     - 489 ps
     - 491 ps
   * - ``make mode-switch-sweep GRADE=1100``, 32 phases each way
     - 444 ps (limit 409 ps)
     - 446 ps (limit 409 ps)

Failing cases
-------------

``make mode-switch-sweep-case`` runs the sweep at SS on the two netlist edits
of ``make mode-switch-case``, and both failed on short pulses:

.. code-block:: text

   mode-switch-sweep-case: case lane_no_sync failed on short pulses, as it must:
     u_lane2.u_clock_mux.u_or: low pulse of 156 ps ending at 235.751 ns, A to B at phase 909 ps
     shortest pulse 42 ps at u_lane1.u_clock_mux.u_scan_mux.u_mux (low, B to A at phase 66 ps), limit 409 ps
     170 rows of the table fail
   mode-switch-sweep-case: case top_plain_gate failed on short pulses, as it must:
     u_clock_mux.u_or: high pulse of 72 ps ending at 262.952 ns, A to B at phase 1000 ps
     shortest pulse 72 ps at u_clock_mux.u_or (high, A to B at phase 1000 ps), limit 450 ps
     64 rows of the table fail

With the lane muxes' synchronizers bypassed (1,100 MHz), each side of a lane
mux turns on as soon as the other is off, so the low pulse at the lane's mux is
the time from the old clock's last fall to the new clock's next rise, and it
follows the phase. 9 of the 32 phases from A to B and 13 from B to A fail, and
the others pass, so a check at one phase can miss this fault.

With plain AND gates for the top's clock gates (1,000 MHz), the B side's enable
reaches its gate 696 ps after LCLKB rises at the port, while the gate's LCLKB
input is still high. The gate passes the last 68 ps of that high phase, 72 ps
at the OR, at every phase from A to B. At 1,100 MHz LCLKB's high phase is 61 ps
shorter, the overlap is 7 ps, and the simulator drops a pulse that is narrower
than the gate's own delay (Tools, Netlist simulation), so this case
passed all 64 switches at 1,100 MHz in an earlier run and the target runs it at
1,000 MHz.

Run time
--------

The machine ran other jobs beside these (load average 6 to 9 on 15 cores).

.. list-table:: Time of each target, two runs side by side with one simulator thread each
   :header-rows: 1

   * - target
     - wall time
     - simulation of each run
     - whole of each run
   * - ``make mode-switch-sweep GRADE=1000``
     - 291 s
     - 204 s (SS), 197 s (FF)
     - 291 s, 288 s
   * - ``make mode-switch-sweep GRADE=1100``
     - 267 s
     - 163 s, 166 s
     - 263 s, 267 s
   * - ``make mode-switch-sweep-case``
     - 278 s
     - 186 s, 170 s
     - -

A failing run stops before it prints its total. The rest of each run, 87 to
101 s, is the cell models and the delays of one corner. An earlier run of the 1,000 MHz target on a quieter machine took 241 s.

Not run or not checked
----------------------

- The TT corner was not run.
- The outputs and the relock after the return are not checked, since the
  macro models have no delays. ``make mode-switch`` checks them with zero-delay
  cells at one phase.
- The SDF drops the timing checks, so a synchronizer flop takes its input
  exactly at its edge and never settles late. A flop that settles a cycle
  late starts the switch at another phase, which the sweep meets, but
  metastability itself is not simulated.
- The phase steps are 41.7 and 31.3 ps at 1,000 MHz and 37.9 and 28.4 ps at
  1,100 MHz (A to B and B to A). An effect confined to a narrower window of
  phase between two steps can be missed.
- A runt narrower than a cell's delay does not reach the cell's output in the
  simulator, as the plain-gate case showed at 1,100 MHz. The mux inputs are
  not probed.
- Only the mux cell outputs are measured. The pulse widths at the registers
  below them are not.
- The three parasitics files of a level come from one extraction, so SS and
  FF differ here in cell delays only. No OCV derate is applied.
- FCLK's phase against the line clocks is not swept, since its mux never
  switches.
- The bench moves the idle clock by stretching one low phase, which no divider
  does. Only that side's mux flops see the long cycle, while their gate is
  off.
- The bench probes two registers by their netlist names
  (``u_mode_ctrl.clk_sel$_DFFE_PN0P_`` and ``u_flush_sync.stage[1]$_DFF_P_``),
  and the script stops on a netlist that names them otherwise.
