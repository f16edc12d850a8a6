029: make signoff from a clean checkout of commit 6215209
=========================================================

``make -j2 signoff`` on 14 threads ran on a clean checkout of commit
6215209, the first with the corrected timing models of the top (commit
2f6a849), and ended with status 0 after 3 h 34 min. Both levels gave
SIGNOFF PASS and every check of our own passed. The flow scripts of the
top are those of commit cd84036, so the run was expected to repeat run
028 apart from the timing models. The figures below are those reported
for this run. Its build folder and logs are not kept, so nothing here was
read again from them.

The top's clock tree paths in its Liberty models now follow the tree,
461.7 to 596.2 ps at FF, and check_abstract accepted them.

The slice repeated run 028 exactly. The top did not:

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 028
     - run 029
   * - first detailed-route pass (violations)
     - 19,070
     - 18,886
     - 12,924
   * - routed setup at SS (ps)
     -
     - -20.3
     - -19.3
   * - sign-off setup at SS (ps)
     -
     - +7.7
     - +12.5
   * - sign-off hold at FF, shift (ps)
     -
     - +11.1
     - +4.0
   * - port registers from the mean arrival (ps)
     -
     - 37.9
     - 44.6
   * - flat setup (ps)
     -
     - +7.7
     - +16.6

Hold at FF moved by 7 ps from one rebuild to the next with 4 ps left, so a
later rebuild of the same commit could fail, and an ECO cannot be made on a
database that make does not rebuild. Run 030 finds the cause.
