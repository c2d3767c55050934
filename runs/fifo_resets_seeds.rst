fifo_resets from random start values
====================================

The design's own assertions fired in the first nanoseconds of
``+test=fifo_resets`` when the RTL started from random register values. Each
check already skipped the cycles in which its reset was high or unknown, but
from a random start the reset registers can be low while every register that
the check reads still holds a power-up value. No check waited for the reset
to happen first.

Seeds 1 to 8 of ``+test=fifo_resets`` (``+seed=N``) were run on the RTL in
three ways, before and after the change:

- Verilator, built as the sign-off command builds the bench, with random
  start values (``+verilator+rand+reset+2 +verilator+seed+N``). This is how
  sign-off starts the netlists.
- The simulator of ``make sim`` in its two-state mode with random start
  values drawn from seed N in ``visor_fsi`` (the command is in
  ``tools/README.rst``).
- The simulator as ``make sim`` runs it, with every register unknown at the
  start.

The start reset drops ``lrst_n`` at 0.1 ns when ``lrst_n`` goes first (seeds
1, 2, 4, 7 and 8) and at 2.1 ns when ``frst_n`` goes first (seeds 3, 5 and 6),
and releases it 8 ns later.

Results
-------

======  ====================  =========  =======================  =========  ==========
seed    Verilator, before     after      two-state, before        after      four-state
======  ====================  =========  =======================  =========  ==========
1       fail: schedule        pass       pass                     pass       pass, pass
2       fail: schedule        pass       fail: no lock            fail: no   pass, pass
                                                                  lock
3       pass                  pass       fail: schedule, step     pass       pass, pass
                                         best, deframer
4       pass                  pass       pass                     pass       pass, pass
5       fail: schedule        pass       pass                     pass       pass, pass
6       fail: schedule, step  pass       fail: schedule, step     pass       pass, pass
        best                             best, deframer, top
7       pass                  pass       pass                     pass       pass, pass
8       fail: FIFO            pass       pass                     pass       pass, pass
======  ====================  =========  =======================  =========  ==========

The assertions that fired, with the time of the first failure:

======  ============  =====================================================  ==========
seed    run           assertion and instance                                 time
======  ============  =====================================================  ==========
1       Verilator     pending never starts before current, lane 0 schedule   13.0 ns
2       Verilator     the same, lane 1 and lane 3                            1.0, 13.0 ns
5       Verilator     the same, lanes 0 and 3                                1.0 ns
6       Verilator     the same, lanes 3, 2 and 3                             1.0, 15.0 ns
6       Verilator     one close per class, lane 1 classes 0 and 2,           2.0, 15.0 ns
                      lane 3 class 1
8       Verilator     ``never_full``, channels 2 and 3                       1.0 ns
3       two-state     pending never starts before current, lane 0;           0.5 ns
                      one close per class, lane 3 classes 1 and 2
3       two-state     ``sof_has_valid``, channel 3                           0.67 ns
6       two-state     pending never starts before current and one close      0.5 ns
                      per class (class 0), lane 2
6       two-state     ``sof_has_valid``, channels 0 to 2                     0.67 ns
6       two-state     ``lane_reset_quiet``, lane 1                           2.0 ns
======  ============  =====================================================  ==========

.. code-block:: text

   [13000] %Error: visor_lane_schedule.sv:195: Assertion failed in visor_fsi_tb.dut.u_lane0.u_schedule: 'assert' failed.
   [1000] %Error: visor_fec_fifo.sv:153: Assertion failed in visor_fsi_tb.dut.u_channel2.u_fifo.never_full: 'assert' failed.

Failures at 0.5 to 2.0 ns come at the first line clock edges, before the
start reset has reached the registers that the checks read. Those at 13 and
15 ns come at the first lane clock edge after the release. The line clocks stop while
``lrst_n`` is low, so at that edge the lane's ``clear`` register still holds
its value from before the reset, and the schedule and the slots still hold
the values that they reached from the random start. In 40 seeds, design
assertions fired in 26 Verilator runs and in 16 two-state runs.

Fix
---

Every check now waits for the reset that clears the registers that it reads.
Each module holds a flag (a ``bit`` that starts at 0), and a reset check of
the same clock raises it in its pass action. The checks add the flag to
their ``disable iff``. Simulators also run a pass action on a vacuous
success, which both simulators here were seen to do, so each action raises
the flag only when the reset is high in that sample (``$sampled``).

==========================  ==========================  ==============================  ===========================
module                      flag raised by              reset check                     checks that wait
==========================  ==========================  ==============================  ===========================
``visor_fsi``               ``mux_reset_a``, ``_b``     mux flops off after ``lrst_n``  pin to write, lane clear,
                            (LCLKA, LCLKB)              is low                          reset and flush quiet
``visor_lane_schedule``     ``clear_holds_report``      no report while ``clear``       both schedule checks
``visor_lag_slot``          ``clear_stops_slot``        ``clear`` stops the slot        no start in a running step
``visor_lane_step_best``    ``clear_drops_closes``      ``clear`` drops every close     one close per class
``visor_report_queue``      ``clear_empties_queue``     ``clear`` empties the queue     no overflow
``visor_channel``           ``reset_clears_capture``    line reset clears the capture   all five channel checks
``visor_deframer``          ``reset_clears_frame``      line reset clears the frame     all deframer checks
``visor_fec_fifo``          ``write_reset_clears``,     each side's reset clears its    ``never_full`` and both
                            ``read_reset_clears``       pointers                        Gray checks
==========================  ==========================  ==============================  ===========================

The schedule's check is a plain expression. A first version with an
implication there stopped the two proofs that read the schedule with its
assertions (``last_slot_load`` and ``schedule_entries`` ended in an
elaboration error), and a plain check must also hold while ``clear`` is
unknown, which the four-state runs showed.

The top's flag rests on the pin: ``lrst_n`` is low at an LCLKA or LCLKB edge
only in a reset, and ``line_rst`` is set by the pin at once, so the first line
clock edge after the release already has ``line_rst`` high. The other flags
rest on their own module's reset register. The FIFO checks look one edge after
the reset, because a simulator applies an asynchronous reset that is low from
the start only at the next clock edge.

Only assertion code changed. Synthesis of the lane and the top from the
sources before and after the change (``tools/synth.tcl`` at the 1,100 MHz
grade, the top on release 1.3's lane views) gave netlists and constraint
files that are identical byte for byte. The deframer's assertion
``settings_before_start``, added with the read request proof
(``mutant_proofs.rst``), was in the sources of the synthesis after the change
and of every run below.

Runs after the change
---------------------

- Seeds 1 to 8 pass in all three ways (table above), except two-state seed 2,
  which fails as before with no assertion (see below). Seeds 1 to 40: no
  design assertion fired in either random mode.
- ``signoff run signoff/visor_fsi.toml --only bench``: 18 of 18 items, all
  twelve bench runs passing. ``--only design``: 14 of 14.
- ``signoff run signoff/visor_lane.toml --only design,bench``: 14 of 14 and
  17 of 17.
- The lane bench's ten runs in the simulator and the top's three overlap runs
  (``cross_ids,cross_pairs``, seeds 3 to 5) in Verilator: all pass.
- A probe bound into every instance printed all 57 flags high at the end of
  the workload run in both simulators, and of fifo_resets seed 3 in
  Verilator with random start values, so no check stays disabled.
- ``signoff run ... --only gatesim`` of both levels, with ``-D layout=`` set
  to release 1.3's routed layouts and the netlists synthesized here: 24 of 24
  items at each level, every bench run on both netlists from three random
  starts and from all ones. The top's runs simulate the lanes as RTL and the
  lane's runs the top as RTL, each with its changed assertions.
- A one-off bench on the deframer and the FIFO alone, not kept, drove
  settings in the cycle that reads their start word and filled a FIFO with
  its read clock stopped. ``settings_before_start`` and ``never_full`` both
  fired, after their flags had risen.

Not run and open
----------------

Two-state seed 2 and Verilator seed 23 fail the bench's first lock after the
start reset with no assertion, before and after the change (3 of 40 two-state
seeds, 1 of 40 Verilator seeds). With random values only in the mode
controller the same seed fails. Its ``clk_sel``, the muxes' select, has an
asynchronous reset from the line reset synchronizer, whose output is already
low at the start, so the simulator applies that reset only at the first line
clock edge. By then the muxes have left the start reset on LCLKB with the
power-up select. The block runs a few cycles on LCLKB and returns to LCLKA
while the bench sends its first configuration packet, which is lost, so the
lanes search with the reset values of ID_MASK and LANE_EN. Hardware resets on
the level, so this is a property of the simulation. The bench and the design
were not changed for it.

The flags of the lane and of the top's submodules rest on their own reset
registers, which a power-up value can set, so a check there can start on a
state that only its own module's reset has cleared. Only the top's flag rests
on the pin. ``never_full`` waits for the FIFO's write-side reset, while
``wr_valid`` is cleared by the line reset. Every line reset also resets the
write side, but an FCLK reset alone after power-up would start the check
with a power-up ``wr_valid`` (with ``full`` cleared, so it can fire only after
64 writes).

Coverage, mutants and the whole sign-off run were not run, and gate-level
simulation ran on release 1.3's routed netlists, not on a layout of this
release. Apart from gate-level simulation, the other bench tests were not run
from random start values.
