Runs
====

Each run that decided something has a record beside this table. Setup
(WNS, TNS) is at SS and hold at FF, in func, from the last stage that the
run reached: placed runs with estimated wires and ideal clocks, so their
hold (taken at SS) is only indicative, and routed runs on extracted
parasitics. The top's figures leave out the paths inside the slices. Area
is OpenROAD's design area (cells, taps and macros, the slices counting as
macros at the top) before fill, and utilization is that area over the
core. Overflow is the global router's total, and DRC the detailed
router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - `001 <001-slice-first-placement.rst>`_
     - slice
     - placement
     - +51.5
     - 0
     - -0.8
     - 0
     -
     - 9,733
     - 51%
   * - `002 <002-top-rebuffer-stop.rst>`_
     - top
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     -
   * - `003 <003-top-repair-stall.rst>`_
     - top
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     -
   * - `004 <004-slice-placement.rst>`_
     - slice
     - placement
     - -6.1
     - -12.1
     - +22.3
     - 0
     -
     - 9,672
     - 51%
   * - `005 <005-top-placement.rst>`_
     - top
     - placement
     - +148.6
     - 0
     - +18.8
     - 0
     -
     - 88,321
     - 73%
   * - `006 <006-slice-placement-shorter-r1.rst>`_
     - slice
     - placement
     - +134.2
     - 0
     - +20.6
     - 0
     -
     - 9,664
     - 51%
   * - `007 <007-slice-clock-tree.rst>`_
     - slice
     - global route
     - +2.2
     - 0
     - +2.6
     - 0
     -
     - 10,154
     - 53.6%
   * - `008 <008-slice-first-signoff.rst>`_
     - slice
     - final
     - +22.6
     - 0
     - +3.3
     - 0
     - 0
     - 10,154
     - 53.6%
   * - `009 <009-scan-stitch.rst>`_
     - slice
     - scan stitching
     - -163.8
     - -1,306.7
     - -2.4
     -
     -
     - 9,475
     - 50%
   * - `009 <009-scan-stitch.rst>`_
     - top
     - scan stitching
     - -142.1
     - -610.4
     - +18.8
     -
     -
     - 87,883
     - 72%
   * - `010 <010-slice-stitched-signoff.rst>`_
     - slice
     - final, sign-off
     - -2.3
     - -2.3
     - +1.1
     - 0
     - 0
     - 9,877
     - 52.0%
   * - `011 <011-slice-scan-out-buffers.rst>`_
     - slice
     - final, sign-off
     - +13.8
     - 0
     - -7.5
     - 0
     - 0
     - 9,872
     - 52.0%
   * - `012 <012-slice-clock-branches-eco.rst>`_
     - slice
     - final, sign-off
     - +34.0
     - 0
     - +6.6
     - 0
     - 0
     - 9,819
     - 51.7%
   * - `013 <013-slice-eco-slew-margin.rst>`_
     - slice
     - final, sign-off
     - +39.0
     - 0
     - +6.4
     - 0
     - 0 (8 open nets)
     - 9,819
     - 51.7%
   * - `014 <014-slice-eco-full-reroute.rst>`_
     - slice
     - final, sign-off
     - +10.6
     - 0
     - -6.9
     - 0
     - 0
     - 9,819
     - 51.7%
   * - `015 <015-slice-rebuilt.rst>`_
     - slice
     - final, GDS, views, sign-off
     - +34.0
     - 0
     - +6.6
     - 0
     - 0
     - 9,819
     - 51.7%
   * - `016 <016-top-clock-trunk.rst>`_
     - top
     - global route
     - -26.5
     - -160.5
     - -26.0
     - 0
     -
     - 89,247
     - 73%
   * - `017 <017-top-global-route.rst>`_
     - top
     - global route, repaired
     - -26.5
     - -160.5
     - -26.0
     - 0
     -
     - 89,247
     - 73%
   * - `018 <018-top-routed.rst>`_
     - top
     - final, GDS, views, sign-off
     - -33.4
     - -154.1
     - -8.7
     - 0
     - 0
     - 89,247
     - 73%
   * - `019 <019-top-eco.rst>`_
     - top
     - ECO, final, GDS, views, sign-off (682 nets open)
     - +10.0
     - 0
     - -6.9
     - 0
     - 0
     - 89,324
     - 74%
   * - `020 <020-release-8d8c2c6.rst>`_
     - slice
     - final, GDS, views, sign-off
     - +29.7
     - 0
     - +8.7
     - 0
     - 0
     - 9,863
     - 53%
   * - `020 <020-release-8d8c2c6.rst>`_
     - top
     - detailed route; ECO stopped (GRT-0703)
     - -25.8
     -
     - -27.3
     - 0
     - 0
     - 87,436
     - 73%
   * - `021 <021-slice-clock-split.rst>`_
     - slice
     - ECO, final, GDS, views, sign-off (PASS)
     - +29.6
     - 0
     - +6.8
     - 0
     - 0
     - 9,865
     - 53%
   * - `022 <022-top-eco-grt-order.rst>`_
     - top
     - ECO repairs; stopped in detailed routing
     - -17.9
     - -1,641.1
     -
     -
     -
     - 87,699
     - 73%
   * - `023 <023-top-clock-zones.rst>`_
     - slice
     - final, GDS, views, sign-off (PASS)
     - +29.6
     - 0
     - +5.0
     - 0
     - 0
     - 9,865
     - 53%
   * - `023 <023-top-clock-zones.rst>`_
     - top
     - global route, repaired (023b)
     - +27.5
     - 0
     - +2.6
     - 0
     -
     - 87,226
     - 73%
   * - `023 <023-top-clock-zones.rst>`_
     - top
     - global route, repaired (023c, double spacing)
     - +8.7
     -
     - -11.4
     - 0
     -
     - 87,338
     - 73%
   * - `023 <023-top-clock-zones.rst>`_
     - top
     - global route, balanced and repaired (023c tree, scratch)
     - +16.4
     -
     - +10.8
     -
     -
     -
     -
   * - `023 <023-top-clock-zones.rst>`_
     - top
     - detailed route, final, GDS, views and sign-off by hand, without the ECO (023c)
     - -23.9
     - -39.7
     - -34.7
     - 0
     - 0
     - 87,338
     - 73%
   * - `023 <023-top-clock-zones.rst>`_
     - top
     - 023c through ECO, final, GDS, views and sign-off
     - -0.4
     - -0.4
     - -27.2
     - 0
     - 0
     - 87,369
     - 73%
   * - `024 <024-release-9e808e2.rst>`_
     - slice
     - final, GDS, views, sign-off (PASS), clean checkout
     - +29.6
     - 0
     - +5.0
     - 0
     - 0
     - 9,865
     - 53%
   * - `024 <024-release-9e808e2.rst>`_
     - top
     - global route, balanced and repaired
     - +13.0
     -
     - +7.8
     - 0
     -
     -
     -
   * - `024 <024-release-9e808e2.rst>`_
     - top
     - ECO, final, GDS, views and sign-off (2 slew pins), clean checkout
     - +14.8
     - 0
     - +12.1
     - 0
     - 0
     - 87,335
     - 73%
   * - `024 <024-release-9e808e2.rst>`_
     - top
     - 024c: final stage onward on run 024's build, LVT swap, sign-off (PASS)
     - +14.8
     - 0
     - +12.1
     - 0
     - 0
     - 87,335
     - 73%
   * - `025 <025-release-ba951f0.rst>`_
     - slice
     - ECO hold margin 18 ps, final, views and sign-off (PASS), clean checkout
     - +29.5
     - 0
     - +13.4
     - 0
     - 0
     -
     -
   * - `025 <025-release-ba951f0.rst>`_
     - top
     - detailed route (0 violations), ECO, final, views; sign-off FAIL, failing check not read (build lost)
     - +2.8 (global route)
     -
     - +0.9 (global route)
     -
     - 0
     -
     -
   * - `026 <026-release-a221ec4.rst>`_
     - slice
     - ECO, final, views and sign-off (PASS), clean checkout
     - +29.5
     - 0
     - +13.4
     - 0
     - 0
     -
     -
   * - `026 <026-release-a221ec4.rst>`_
     - top
     - clock tree; global route running when the session ended
     -
     -
     -
     -
     -
     -
     -
   * - `027 <027-release-62e86af.rst>`_
     - slice
     - ECO, final, views and sign-off (PASS), clean checkout
     - +29.5
     - 0
     - +13.4
     - 0
     - 0
     - 9,894
     - 53%
   * - `027 <027-release-62e86af.rst>`_
     - top
     - sign-off FAIL: slew at 3 pins (337.7 ps), clock-pin slew at 22 pins (65.0 ps at TT), clean checkout
     - +9.7
     - 0
     - +13.3
     - 0
     - 0
     - 87,327
     - 73%
   * - `027 <027-release-62e86af.rst>`_
     - top
     - 027c: ECO onward on run 027's build with commits db56cbf and b3d8ee1, sign-off (PASS)
     - +13.4
     - 0
     - +11.8
     - 0
     - 0
     -
     - 73%
   * - `028 <028-release-cd84036.rst>`_
     - slice
     - ECO, final, views and sign-off (PASS), clean checkout
     - +29.5
     - 0
     - +13.4
     - 0
     - 0
     - 9,894
     - 53%
   * - `028 <028-release-cd84036.rst>`_
     - top
     - ECO, final, views and sign-off (PASS), clean checkout; flat timing and own checks passed
     - +7.7
     - 0
     - +11.1
     - 0
     - 0
     - 87,337
     - 73%
   * - `028 <028-release-cd84036.rst>`_
     - top
     - 028b: timing models written again on run 028's build with commit 2f6a849, hand-off checks (PASS)
     - +7.7
     - 0
     - +11.1
     - 0
     - 0
     - 87,337
     - 73%
   * - `029 <029-release-6215209.rst>`_
     - top
     - make signoff from a clean checkout of 6215209, SIGNOFF PASS at both levels; the top differs from run 028
     - +12.5
     - 0
     - +4.0
     - 0
     - 0
     -
     -
   * - `030 <030-top-rebuild-stages.rst>`_
     - top
     - runs 027 and 028 compared stage by stage, the global route stage run four more times; first difference at global route (two nets' guides), none with address randomization off
     -
     -
     -
     -
     -
     -
     -
   * - `031 <031-eco-abort.rst>`_
     - top
     - release 1.2 ECO on run 028's build: patch stage in six trials, whole reroute of trial 5 with 0 violations and six scan hops short of hold; trial 6 routed with 0 violations and passed every sign-off check but record (an old row in that folder's table), and every project check
     - +12.7
     - 0
     - +11.0
     -
     - 0
     -
     -
   * - `032 <032-release-366e66d.rst>`_
     - top
     - two clean builds of 366e66d: the same databases up to the top's clock tree, apart at its global route (33 nets' guides) on 14 threads, on one thread and with a full global route after repair; 032a rebuilt release 1.1's databases byte for byte, SIGNOFF PASS at both levels; every ECO stage the same bytes as run 031's trial 6, SIGNOFF PASS on the ECO (446 cells added, 24,449 nets rerouted, setup +12.7 ps, hold +11.0 ps)
     - +7.7
     - 0
     - +11.1
     - 0
     - 0
     -
     -
   * - `033 <033-release-92ecff7.rst>`_
     - slice
     - release 2.0, two clean builds with spare cells (44 clusters), the same bytes at every stage and view; SIGNOFF PASS in both
     - +28.6
     - 0
     - +0.2
     - 0
     - 0
     - 9,964
     - 53.7%
   * - `033 <033-release-92ecff7.rst>`_
     - top
     - release 2.0, two clean builds (93 spare clusters, the guides stage): the same bytes at every stage up to the detailed route after four fixes of the flow, stopped in the ECO; timing is the global route's estimate after repair
     - -8.6
     - -8.8
     - -2.7
     - 0
     - 0
     - 86,866 (placed)
     - 72%
   * - `034 <034-release-671305e.rst>`_
     - slice
     - release 2.0, two clean builds of 671305e: the same bytes at every stage and view; SIGNOFF PASS in both (hold +0.2 ps in shift)
     - +28.6
     - 0
     - +10.9
     - 0
     - 0
     - 9,964
     - 53.65%
   * - `034 <034-release-671305e.rst>`_
     - top
     - release 2.0, two clean builds of 671305e: the same bytes at every stage, view and GDS but the placement stage (one cell's orientation); SIGNOFF FAIL in both on one pin's slew at SS (323.8 ps against 320); every project check passed
     - +9.0
     - 0
     - +10.1
     - 0
     - 0
     - 87,504
     - 73.0%
   * - `035 <035-release-6b2d535.rst>`_
     - slice
     - release 2.0, a clean build of 6b2d535 (scan enable's hold repaired): SIGNOFF PASS, hold +14.9 ps in shift
     - +29.3
     - 0
     - +14.9
     - 0
     - 0
     - 9,964
     - 53.66%
   * - `035 <035-release-6b2d535.rst>`_
     - top
     - release 2.0, a clean build of 6b2d535: SIGNOFF FAIL on setup at SS (-8.3 ps, one ingress port path) and slew at SS (329.6 ps, one port net), both through delay cells of the hold repairs; flat setup -14.9 ps on the same path; every other project check passed
     - -8.3
     - -8.3
     - +4.6
     - 0
     - 0
     - 87,556
     - 73.07%
   * - `036 <036-release-a2f6068.rst>`_
     - slice
     - release 2.0, a clean build of a2f6068 (hold repairs' delay cells beside their loads, slew repaired after each hold repair): SIGNOFF PASS
     - +49.7
     - 0
     - +13.6
     - 0
     - 0
     - 9,978
     - 53.73%
   * - `036 <036-release-a2f6068.rst>`_
     - top
     - release 2.0, a clean build of a2f6068 (port paths' delay cells made smaller in the ECO): setup and hold met; SIGNOFF FAIL on slew at SS (369.5 ps at 2 pins of the scan enable net to slice 3's scan-input gates) and on run 035's stale pending row; flat timing and every project check passed
     - +18.5
     - 0
     - +11.6
     - 0
     - 0
     - 87,606
     - 73.11%
   * - `037 <037-release-8dc8439.rst>`_
     - slice
     - release 2.0, a clean build of 8dc8439 (the same bytes as run 036 at every stage): SIGNOFF PASS
     - +49.7
     - 0
     - +13.6
     - 0
     - 0
     - 9,978
     - 53.73%
   * - `037 <037-release-8dc8439.rst>`_
     - top
     - release 2.0, a clean build of 8dc8439 (the scan-input gates' enables on a buffered net of their own, the ECO's new cells legalized before its repairs): every sign-off check passed, verdict FAIL only on run 036's stale pending row; SIGNOFF PASS on the same databases at 8fcec83 with the row removed; flat timing and every project check passed
     - +18.4
     - 0
     - +11.6
     - 0
     - 0
     - 87,607
     - 73.11%
