Hand-off views against the blocks' own timing
=============================================

``scripts/compare_views.tcl`` compares every port arc of a level's Liberty
view with the level's own timing at the same corner: the tile's netlist and
SPEF alone, or the top flat with the tile's SPEF read for each instance. It
sweeps data slews of 20, 160 and 320 ps, clock slews of 20 and 60 ps and a
4 fF load, and fails on any arc more than 5 ps off. The runs below were made
on copies of the databases of commits 651c7e4 (tile) and 88bd9c5 (top),
before and after the views' rebuild in this pass.

Why the old views were optimistic
---------------------------------

Flat timing missed setup by 22.8 ps at ``scan_in[17]`` into tile 3's chain,
where the top's sign-off, timed against the tile's slow view, passed it by
130.0 ps. ``write_timing_model`` writes each setup and hold check as one
number at zero slew on both pins and without derates. On that path:

.. list-table::
   :header-rows: 1

   * - effect
     - change in setup margin
   * - 551 ps of slew at the tile pin, where the arc assumed 0 (the first
       hold buffer inside takes 112 ps in place of about 20)
     - +91.1 ps
   * - 5% derates on the internal data and clock paths
     - +28.7 ps
   * - 35 ps of slew at the clock pin, where the arc assumed 0
     - -11.2 ps

The 551 ps come from the top's wire (a BUFx3 driving 36 fF through a
6.24 kOhm segment). The view's pins had no ``max_transition``, so the top's
sign-off never flagged it. The views now carry a 320 ps limit on every input,
and the top's placement stage splits wires over 80 um.

Results
-------

Worst difference between view and block, in ps, with the count of rows
beyond 5 ps where it was counted.

.. list-table:: Tile views (2,608 arcs a corner)
   :header-rows: 1

   * - arc
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - setup (1,044 rows)
     - 92.9
     - 0.5
     - 78.5
     - 0.4
     - 59.2
     - 0.3
   * - hold (1,044 rows)
     - 40.4
     - 0.6
     - 34.1
     - 0.5
     - 28.9
     - 0.4
   * - clock-to-output, late (260 rows)
     - 22.4
     - 2.3
     - 18.4
     - 1.5
     - 14.9
     - 1.0
   * - clock-to-output, early (260 rows)
     - 22.4
     - 29.4 (all fail)
     - 13.7
     - 19.2 (all fail)
     - 9.9
     - 13.9 (all fail)

.. list-table:: Top views against flat timing
   :header-rows: 1

   * - arc
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - setup
     - 199.7 (1,564 of 1,632)
     - 6.7 (192)
     - 167.2 (1,564)
     - 5.2 (144)
     - 131.5 (1,564)
     - 3.8 (0)
   * - hold
     - 86.7 (1,447 of 1,632)
     - 5.9 (156)
     - 79.3 (1,367)
     - 4.7 (0)
     - 60.7 (1,164)
     - 3.5 (0)
   * - clock-to-output, late
     - 93.5 (380 of 380)
     - 49.2 (52)
     - 86.0 (380)
     - 38.2 (46)
     - 78.9 (380)
     - 34.7 (44)
   * - clock-to-output, early
     - 45.0 (300 of 380)
     - 52.0 (372)
     - 50.4 (285)
     - 32.7 (370)
     - 51.5 (140)
     - 23.2 (368)

"Before" is the old method on the old views, "after" the new method on new
views written from the same databases. The tile check fails after the change
only on its early clock-to-output rows. The top check still fails:

- Early clock-to-output. One Liberty arc holds the late value, which is safe
  for setup. The early path is 8 to 52 ps shorter, so hold against the view
  is optimistic by that much. A second view a corner read with
  ``read_liberty -min`` would carry it.
- Late clock-to-output at the tiles' scan outputs, up to 49.2 ps. The tile
  view's transition tables give its driver's slew at the outside load
  without the tile's internal wire (17 ps in the view against 307 ps flat at
  the next buffer), so that buffer is 53 ps faster in the view.
- A shift of 4 to 7 ps on the tile-fed scan inputs at SS, which points at the
  tile clock pin's lumped 19 fF. Not measured further.

On ``axi_clk`` and ``link_clk`` the top's setup, hold and late
clock-to-output agree within 0.5 ps at SS.

The bad case (``make view-check-cases``) lowers the slow tile view's setup
tables for ``scan_in[2]`` by 20 ps, and the check names that arc and fails.

The new method takes 11 to 12 minutes a corner for the top's views and 12 to
17 for the tile's, where ``write_timing_model`` alone took about a minute;
the corners run side by side. We have not rerun the comparison on the
closure pass's databases.

Early views and port slews
--------------------------

The views now carry the early clock-to-output in an early view a corner,
which the check reads with ``read_liberty -min``, and take their transition
tables from the slew at the port after the internal wire. A trial on the
651c7e4 database at FF gave 2,608 arcs within 1.0 ps (early rows 13.9 ps
before). On the tile of this pass (commit cc40454, ``make
view-check-tile``):

.. list-table:: Tile views of the closure pass, worst view less block (ps)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup
     - +0.5
     - +0.4
     - +0.3
   * - hold
     - -0.5
     - -0.5
     - -0.3
   * - clock-to-output, late
     - -2.3
     - -1.4
     - -1.0
   * - clock-to-output, early
     - -2.0
     - -1.2
     - -0.8
   * - arcs beyond 5 ps
     - 0 of 2,608
     - 0 of 2,608
     - 0 of 2,608

The tile's check passes at every corner. The top's views of this pass are
written by ``make handoff`` from the top's final database.

Top views of the closure pass
-----------------------------

``make handoff`` wrote the top's views, early views included, from the
signed-off final database, and ``make view-check-top`` compared them with
flat timing (4,024 arcs a corner, worst view less block, ps):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``core_clk``
     - -6.2 (``scan_in[6]``)
     - -4.9
     - -3.7
   * - hold, ``core_clk``
     - +5.6 (``scan_in[17]``)
     - +4.5
     - +3.5
   * - clock-to-output, late, ``core_clk``
     - +6.8 (``scan_out[8]``)
     - +4.8
     - +3.3
   * - clock-to-output, early, ``core_clk``
     - +7.1 (``scan_out[8]``)
     - +4.9
     - +3.4
   * - every arc of ``axi_clk`` and ``link_clk``
     - within 0.5
     - within 0.5
     - within 0.4
   * - arcs beyond 5 ps
     - 482
     - 0
     - 0
   * - verdict
     - VIEW CHECK FAIL
     - VIEW CHECK PASS
     - VIEW CHECK PASS

The late clock-to-output at the tiles' scan outputs came from 49.2 to 6.8 ps
at SS and the early rows from 52.0 to 7.1 ps. What is left lies on the
core scan ports that pass through the tiles, at 3 to 7 ps. The earlier
record pointed at the tile clock pin's lumped 19 fF for the inputs. We have
not traced it further, so the top's SS view stays open in
``signoff/pending``.

Top views from the flat netlists
--------------------------------

The views above were written from the top's final database with each tile
as its Liberty view. In the top's context that view put the tiles' clock
about 6 ps late at SS against flat timing, which is the shift on the core
scan ports. ``flow/handoff/top_timing_model.tcl`` now writes the top's
views from the flat netlists of the top and the tiles, with the top's SPEF
and each tile's SPEF read for its instance, as flat timing and the view
check read them.

- Reading the top's SPEF again drops the tile side of every net that
  crosses a tile's edge (431 drivers partly unannotated in a first trial).
  The script therefore reads the tiles' SPEF after each read of the top's.
- A corner took 40 to 49 minutes at 2 threads with other runs beside it,
  against 11 to 12 minutes from the database.
- The check now compares the view with the timing that it was written
  from. It tests the characterization (slew grid, tables, derates), not the
  netlist or the parasitics, which flat timing judges.

A trial on the closure pass's finals, with the script of commit e6f81c9:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
   * - every arc, worst view less block
     - 0.5 ps (``link_clk``)
   * - ``core_clk`` scan arcs
     - within 0.2 ps
   * - arcs beyond 5 ps
     - 0 of 4,024
   * - verdict
     - VIEW CHECK PASS

The TT and FF checks of that trial were not read before its build folder
was lost.

Views of release 1.0
--------------------

``make release`` wrote the views of both levels from the finals of the
release build of commit e6f81c9 and ran ``make view-check-tile`` and ``make
view-check-top`` on them (``runs/release_build.rst``). Worst view less
block, in ps, with the port where it lies.

.. list-table:: Tile views, release 1.0 (2,608 arcs a corner)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup
     - +0.5 (``core_rst_n``)
     - +0.4 (``cfg_wdata[15]``)
     - +0.3 (``upd_valid``)
   * - hold
     - -0.5 (``cfg_wdata[12]``)
     - -0.5 (``temperature[2]``)
     - -0.3 (``cfg_wdata[29]``)
   * - clock-to-output, late
     - -2.3 (``rsp_data[26]``)
     - -1.4 (``rsp_data[26]``)
     - -1.0 (``rsp_data[26]``)
   * - clock-to-output, early
     - -2.0 (``rsp_data[26]``)
     - -1.2 (``rsp_data[26]``)
     - -0.8 (``rsp_data[26]``)
   * - arcs beyond 5 ps
     - 0
     - 0
     - 0
   * - verdict
     - VIEW CHECK PASS
     - VIEW CHECK PASS
     - VIEW CHECK PASS

.. list-table:: Top views, release 1.0 (4,024 arcs a corner)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, every clock
     - +0.3 (``link_rst_n``)
     - +0.2 (``link_rst_n``)
     - +0.2 (``link_rx_data[13]``)
   * - hold, every clock
     - -0.4 (``scan_en``)
     - -0.3 (``link_rx_data[8]``)
     - -0.3 (``link_rx_data[14]``)
   * - clock-to-output, late
     - -0.5 (``link_rx_credit``)
     - -0.5 (``scan_out[2]``)
     - -0.4 (``scan_out[2]``)
   * - clock-to-output, early
     - -0.4 (``link_rx_credit``)
     - -0.4 (``scan_out[2]``)
     - -0.3 (``scan_out[2]``)
   * - ``core_clk`` arcs
     - within 0.2
     - within 0.2
     - within 0.2
   * - arcs beyond 5 ps
     - 0
     - 0
     - 0
   * - verdict
     - VIEW CHECK PASS
     - VIEW CHECK PASS
     - VIEW CHECK PASS

The tile's figures equal those of the closure pass. Both levels' views pass
at every corner, so the item has left ``signoff/pending``. Each corner of
the top's views took 35 to 36 minutes with the three corners side by side
at 4 threads each, and each top check 4 to 5 minutes.
