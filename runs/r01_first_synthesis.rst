R01: first synthesis and the choice of LAGS
============================================

The lane's size is set by the number of search slots. The first synthesis counts
the lane at each candidate value, and LAGS is set to the value whose count comes
nearest the planned 24,000 cells a lane.

Each count below comes from ``make synth LEVEL=visor_lane`` (the project's
synthesis script, slow-corner Liberty in RVT, LVT and SLVT, the ``func_a``
constraints, ideal clocks) on commit d693552 with only ``LAGS`` in
``rtl/visor_pkg.sv`` changed. Slack is the synthesis estimate before any layout
repair.

=====  ======  =========  =========  ==========  ====================
LAGS   cells   registers  area um2   worst ps    full search, frames
=====  ======  =========  =========  ==========  ====================
6      21,757  3,121      3,132      -190        176.5
7      24,234  3,399      3,477      -158        160.5
8      26,309  3,629      3,794      -168        128.5
10     31,253  4,088      4,482      -158        112.5
=====  ======  =========  =========  ==========  ====================

LAGS 7 is the nearest to 24,000 (234 cells over), so ``LAGS = 7`` stands in the
package. The cost is a full search of 160.5 frames instead of 128.5. An odd LAGS
needs four-way window alignment in each slot, which is why 7 costs more per slot
than the step from 6 suggests. The check slot is counted in every row.

At LAGS 7 the Vt split is 75.4% RVT, 17.2% LVT and 7.4% SLVT, well under the
35% SLVT cap. The worst paths before layout start at the input ``m_pk_ready``
(500 ps input delay) and end in the report buffer. The layout estimate counts a
port buffer there and meets timing, and placement confirmed it (R02, R03).

The top, with the lanes as black boxes, came to 14,123 cells (4,311
registers), against the plan's 18,000 that includes about 1,700 hold cells not
yet inserted.

Not done here: LAGS 11 was not synthesized on this commit. The counts move by
about 2% with small RTL edits, so the choice is recorded with its commit.
