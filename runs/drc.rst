Router checker markers on the filled layout
===========================================

The first full pass (commit 095e9de) ends with the router's own checker
over the whole die. ``flow/finish.tcl`` places the fillers, then runs
``drt::check_drc`` on the filled database with the GCell grid left from
routing (0.57 um, ``GCELLGRID X 0 DO 418 STEP 570`` in the finish log), and
counts the markers of ``6_final_drc.rpt``. Detailed routing had finished
with no violation, yet this check reported 515 markers. We sorted them with
``tests/drc_markers.py`` and ran sign-off's DRC on two more draws of
windows. None of the 515 markers is a real violation. Every one is made by
the way the checker cuts the die into tiles.

Markers by rule and layer
-------------------------

.. list-table::
   :header-rows: 1

   * - rule
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - all
   * - Corner Spacing
     - 0
     - 14
     - 58
     - 11
     - 1
     - 1
     - 85
   * - Lef58EolKeepOut
     - 0
     - 38
     - 209
     - 21
     - 21
     - 1
     - 290
   * - Lef58SpacingEndOfLine
     - 0
     - 4
     - 12
     - 7
     - 7
     - 0
     - 30
   * - Metal Spacing
     - 1
     - 12
     - 32
     - 6
     - 2
     - 0
     - 53
   * - Min Width
     - 0
     - 0
     - 53
     - 2
     - 0
     - 0
     - 55
   * - Short
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
     - 2
   * - all
     - 1
     - 68
     - 364
     - 49
     - 31
     - 2
     - 515

A supply net is one of the sources of 115 markers. Six name an SRAM
instance and one of its ``rdata`` nets on M4, two of them as a short.

Why they are not real
---------------------

The checker hands the die to workers of 7 GCells, 3.99 um on a side. All
515 markers lie within 0.05 um of the lines x or y = 2.005 um + k x 3.99 um,
and 470 within 0.02 um. The same test with the lines moved by half a pitch
catches 15. The lines are 2 um off the tile edges (multiples of 3.99 um
from the grid's origin), which matches the
margin of wiring that each worker loads around its tile (the router's
``MTSAFEDIST`` of 2,000 database units), so a wire that runs on past that
edge looks cut to the worker. The markers are such cuts, read as a stub
(Min Width), a line end (the end-of-line rules) or a corner. We did not
trace in the router's source why a worker keeps a marker that far out.

Three further tests agree:

- Sign-off's ``routing`` check ran the same checker on the same layout
  with 17 um and 21.3 um tiles. Those runs found 181 and 74 markers of the
  same kinds at other places, and not one of ours comes back within
  0.05 um. A marker made by the drawn metal would come back at the same
  place under any tiling. Sign-off kept none of its own as real either
  (``rules``: 0 violations, ``shorts``: 0 shorts).
- In the GDS, every Min Width marker sits on metal that is 0.018 um (M3)
  or 0.024 um (M4) across and 0.097 um to 0.508 um along, merged with its
  neighbours, so at or above the minimum width. Each of them is exactly
  one of the router's patch rectangles (mostly 18 x 15 nm on M3), which
  merges with a via pad or a wire end in the drawing.
- The kit deck judged the windows that hold 435 of the markers (three
  draws, below) and found no marker of a judged rule. Within 0.05 um of 10
  of them lies a marker of a stock rule (M4.S.5, M5.S.5 or V5.M6.AUX.2),
  which stock blocks break as well and sign-off does not judge. The deck
  has no end-of-line keep-out rule, so for the 290 Lef58EolKeepOut markers
  the tiling tests carry the decision.

The six SRAM markers lie on the lines at y = 5.995 um and 9.985 um, between
the macro's obstruction in its LEF and wires of its ``rdata`` nets on M4.
The macro has no layout in the GDS, so the deck cannot see them. They do not
come back under sign-off's tilings, and its shorts trace, which covers
wires in the obstruction of a macro without GDS, found none.

Fill plays no part. The same checker on the routed database before fill
(``tests/drc_strip.tcl`` on ``5_route.odb``, in two boxes that split the die
at x = 60 um, one thread each) reports the same 515 markers, identical in
rule, layer, box and nets. The count of 0 at the end of detailed routing is
the router's own figure, counted inside its routing workers, and not a run
of this checker.

Sign-off DRC window draws
-------------------------

Every draw checks the same layout (``6_final.gds`` of 095e9de, SHA-256
``5f8eefac...``), each on 87 of the die's 432 windows. Windows fall most often in
the rows between y = 90 um and 120 um.

.. list-table::
   :header-rows: 1

   * - draw
     - command
     - verdict
     - judged markers
     - stock markers
     - router markers inside
   * - default (first full pass)
     - ``make signoff``
     - ``drc`` PASS
     - 0
     - 132,767
     - 297
   * - seed 2
     - ``signoff run ... --only drc --seed 2 -j 3``
     - ``drc`` PASS (1,100 s)
     - 0
     - 132,915
     - 251
   * - seed 3
     - ``signoff run ... --only drc --seed 3 -j 2``
     - ``drc`` PASS (1,488 s)
     - 0
     - 136,444
     - 270

Together the draws cover 156 distinct windows, 24 of them in all three.
Each seed run is a partial run (``SIGNOFF PARTIAL``, only ``drc``), so it
signs nothing off.
The script's output is in ``reports/drc_markers.txt``. It was made with::

   $PYTHON_EXE tests/drc_markers.py 6_final_drc.rpt --gds 6_final.gds \
       --compare routing/tile*.rpt --before 5_route_x0_60.rpt \
       --before 5_route_x60_end.rpt --signoff drc (one for each draw)

Fix
---

No stage of the flow makes a real violation here, so the layout needs no
change. The count that ``flow/finish.tcl`` prints as "router DRC" is
misleading, though. We propose that
the finish stage either runs the checker twice with GCell grids of
different pitch and reports only the markers found by both, or leaves the
count to sign-off's ``routing`` check and prints the router's own figure
instead. The flow scripts are unchanged in this record.

The script exits with status 2 when a marker is not explained by the
tiling. On ``tests/cases/drc_markers_lattice.rpt``, ten markers with boxes
taken from the report plus two placed off the lines, it lists the two and
exits with 2. On ``tests/cases/drc_markers_no_metal.rpt`` it flags the Min
Width marker placed where the GDS has no metal. A report with a cut line
(``tests/cases/drc_markers_cut_line.rpt``) or a missing file stops it with
status 1.

What was not run
----------------

- The deck ran on 87 windows in each draw, not on the whole die.
- The 116 checker markers of the first routed layout were not sorted.
- A marker counts as inside a window when it lies within the extent of that
  window's vias, which takes in the margin of about 0.6 um that sign-off
  draws around each window.
- The script is not one of the own-check targets, so ``make signoff`` does
  not run it.
- The lattice offset is found by a scan of the markers themselves, so the
  lattice test alone cannot show that a lone marker is real. The other
  tilings and the GDS carry that part.
- The GDS test measures only the Min Width markers. The spacing and
  end-of-line markers rest on the tiling tests and the deck.
