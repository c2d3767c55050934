Views with the block's derates, on the layouts of R10
=====================================================

The layouts, netlists and sign-off parasitics are those of R10. Only the
parasitics and timing views of both levels were written again, at SS, TT and
FF, and ``make check-views``, ``make check-views-case``, ``make
timing-view-case`` and the timing checks of the top's sign-off were run on
them, with ``make timing-model-derate-case`` beside them. No layout was
rebuilt.

Cause
-----

R10's views read input setup slack up to 114.8 ps more optimistic than flat
timing at the top (SS, mode A, 212 inputs over the 80 ps margin). Two causes
added up.

The views' constraints set no derate, on the reasoning that the chip applies
its own. A small case shows what the router's timing model does with a
derate that is set: ``make timing-model-derate`` writes a model of one
register behind three buffers, with a clock of two buffers (ASAP7 RVT, SS),
once plain and once with 5% early and late. The setup and hold arcs grow by
5.3 to 12.0 ps across their tables, and the minimum pulse width arc by 4.5 to
10.6 ps. The clock-to-output and clock tree arcs are written exactly as
without the derate, and so they were in a variant with 10% more on the
output buffer, which the repository does not keep.

Each model was then timed as one cell in a wrapper, against the case timed
flat, in ps:

=====================================  ==========  ========  =============
model and chip derate                  setup       hold      output setup
=====================================  ==========  ========  =============
flat, 5% derate                        952.65      9.56      851.67
plain model, chip 5%                   957.94      15.38     851.50
derated model, chip 5%                 952.65      9.56      851.50
derated model, chip 5% on checks too   950.28      9.08      851.50
derated model, chip 5%, view at 1.0    952.65      9.56      858.57
=====================================  ==========  ========  =============

The chip's own derate never reaches the check arcs, which hold the path to
the first register and the capture clock's insertion inside the block, and
the derated model gives the flat slacks. A ``-cell_check`` derate of the
chip counts the block's twice, and a view held at 1.0 loses the derate of its
clock-to-output arcs. ``make timing-model-derate-case`` sees the comparison
fail on the plain model in place of the derated one.

The timing model also timed the level on the router's own extraction, which
lays a long net's capacitance out more finely than OpenROAD's. On the net
from ``fe_data_498__buffer14`` to lane 3 it gave 110.6 ps of slew and 34.8 ps
of wire at the lane pin, where sign-off's wires give 161.3 ps and 52.1 ps (SS,
derated). The lane's first buffer then runs faster in the view.

Fix
---

- The views' constraints of both levels set the derates that the level's own
  constraints set: 5% early and late, and at the top 10% on the memory
  macros' own delays.
- The parasitics stage runs in OpenROAD on the routed DEF, as sign-off does.
  Its files equal sign-off's SPEF of R10 line for line below the header, at
  both levels. The timing model reads the file of its corner instead of
  extracting, and stops if a driver that has a load has no wires.
- The layout stages no longer depend on the views' constraints, so a change to
  them writes the views again without a new layout.

Views against flat timing
-------------------------

Largest difference of view slack against flat slack over the ports with a
port delay, in ps, setup and then hold. The margin is 80 ps setup and 60 ps
hold on LCLKA and FCLK, 106.7 ps and 76.7 ps on LCLKB.

==========  ======  ======  ===============  ===============  ===============
level       mode    corner  R10 views        derates only     derates and
                                                              sign-off wires
==========  ======  ======  ===============  ===============  ===============
visor_lane  func_a  SS      +57.0, +54.0     +35.7, +30.3     +26.3, +20.8
visor_lane  func_b  SS      +55.8, +51.9     +34.4, +28.2     +25.1, +18.6
visor_lane  func_a  TT      +37.0, +37.1     +22.0, +20.5     +15.9, +14.6
visor_lane  func_b  TT      +38.1, +37.2     +23.1, +20.7     +17.0, +14.7
visor_lane  func_a  FF      +32.2, +26.9     +18.2, +14.4     +14.4, +10.0
visor_lane  func_b  FF      +32.3, +26.3     +18.2, +13.8     +14.3, +9.5
visor_fsi   func_a  SS      +114.8, +44.8    +80.6, +44.8     +52.8, +44.7
visor_fsi   func_b  SS      +111.0, +41.4    +77.1, +41.4     +48.6, +40.4
visor_fsi   func_a  TT      +87.0, +31.3     +62.2, +29.3     +35.0, +29.5
visor_fsi   func_b  TT      +84.9, +30.8     +60.3, +27.5     +32.9, +27.4
visor_fsi   func_a  FF      +69.6, +23.6     +50.3, +23.5     +25.9, +21.9
visor_fsi   func_b  FF      +70.2, +22.4     +50.9, +22.2     +26.7, +22.5
==========  ======  ======  ===============  ===============  ===============

Ports over the margin: 214 with R10's views (212 at SS in mode A and one each
at SS in mode B and TT in mode A), 1 with the derates alone (``fe_data[498]``,
+80.6 ps), none with both changes. No arc is missing or timed in a view only
in any of the three. The check now ends:

.. code-block:: text

   visor_fsi   func_a  SS     +52.8 scan_in[16] (+408.5)         +44.7 scan_out[16] (+400.4)        +323.9 mode_sel (+323.9)       0    0     0    0
   visor_fsi   func_b  SS     +48.6 scan_in[17] (+397.2)         +40.4 scan_out[16] (+388.9)        +314.3 mode_sel (+314.3)       0    0     0    0
   CHECK VIEWS PASS

With both changes the difference on every front-end input of a mode is the
same within 0.2 ps: 52.6 to 52.8 ps in setup and 3.7 to 3.9 ps in hold at SS
in mode A, 25.7 to 25.9 ps in setup at FF. This is the check's own offset. Its
wrapper counts port delays from the midpoint of the view's clock tree arcs
(355.7 ps for LCLKA at SS), with no derate, while the flat timing counts them
from the derated arrival at the reference register (407.0 ps late, 346.8 ps
early). The FEC outputs lie within -15.4 to +2.7 ps in setup at SS.

The ports with a bound alone read 148.5 to 323.9 ps more slack in the views
than flat, as before, and are not judged.

The top on the new lane views
-----------------------------

The top's sign-off times the lanes through their views, which now carry the
lane's derate in their check arcs. ``signoff run signoff/visor_fsi.toml --only
timing`` on the R10 top with the new lane views passed every item of its
eight groups (SIGNOFF PARTIAL, 12 minutes with ``-j 4``). Setup is within
4 ps of R10 in every mode and corner, and so is hold in func_a and func_b.
Hold in shift fell:

======  ======  ===========  ====================
mode    corner  hold, R10    hold, new lane views
======  ======  ===========  ====================
shift   SS      +22.0 ps     +0.3 ps
shift   TT      +10.5 ps     +2.5 ps
shift   FF      +3.4 ps      +2.3 ps
func_a  FF      +4.6 ps      +4.6 ps
======  ======  ===========  ====================

The worst path is ``fe_data[31]`` into ``u_lane0/s_smp_data[31]`` on SCLK,
where the lane's hold arc reads 192.4 ps. The front-end inputs have a minimum
delay of 0 in shift, where they carry nothing. The top's hold repair reads the
same lane views, so a rebuilt top's repair sees these paths. The layout of R10
was not repaired here.

The timing view step's new annotation check was seen to fail: ``make
timing-view-case`` gives the lane view a SPEF without the net of ``lclka``,
and the step stops with ``timing_model: parasitics leave out lclka, which
drives a load``. ``make check-views-case`` passed on the new lane view:

.. code-block:: text

   check-views-case: unedited view, s_cmd_valid setup and hold within the margin
   check_views: visor_lane func_a SS: FAIL setup of s_cmd_valid missing in the view: flat 118.6, view none
   check_views: visor_lane func_a SS: FAIL setup of s_cmd_valid over the margin: -274.0 ps against 80.0 ps
   check_views: FAIL missing input build/check_views/case/absent/visor_lane_SS.lib

Not run
-------

- ``make views`` as a whole, since the layouts were copied from R10. The
  views were made by their own rules, with the layout files touched so that
  make took them as current.
- Shift is not compared by the check, and the views' minimum pulse width and
  period arcs were not compared with flat timing.
- The lane's sign-off, and every group of the top's sign-off but the eight of
  its timing checks (parasitics, electrical, slack, corners, clocks,
  exceptions, constrained, sdc).
- ``make flat-timing``, ``make mode-switch`` and the rest of the own checks,
  which read sign-off's netlists and parasitics and not the views.
