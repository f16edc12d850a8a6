017: top global route
=====================

The repaired tree of run 016 was routed globally on M2 to M7. The bands
carry the 528-bit buses east and west, and only M7 crosses the slices,
whose abstract blocks M1 to M6. The router needed extra iterations to clear
the first overflow and ended with none:

.. code-block:: text

   M2             1147140        288818           25.18%             0 /  0 /  0
   M4             1120660        334670           29.86%             0 /  0 /  0
   M6              736176        149317           20.28%             0 /  0 /  0
   M7              744764          9531            1.28%             0 /  0 /  0
   Total          6274094       1008818           16.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 658150 um

On the router's parasitics setup at SS missed by 78 ps. One round of
repair with incremental rerouting brought it to -26.5 ps on a few
endpoints, and hold at FF to -26.0 ps:

.. code-block:: text

   grt slow setup: Group Slack ------------------------------------------- clk -78.1
   grt fast hold: Group Slack ------------------------------------------- clk -32.7
   [INFO RSZ-0046] Found 1060 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   Design area 89247 um^2 73% utilization.
   repaired slow setup: Group Slack ------------------------------------------- clk -26.5
   repaired fast hold: Group Slack ------------------------------------------- clk -26.0

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (run 016)
     - global route
     - global route, repaired
   * - setup slack at SS (ps)
     - +1.7
     - -78.1
     - -26.5
   * - TNS at SS (ps)
     - 0
     - -1,730.9
     - -160.5
   * - hold slack at FF (ps)
     - -10.3
     - -32.7
     - -26.0
   * - overflow
     -
     - 0
     - 0
   * - design area (um2)
     - 89,114
     - 89,114
     - 89,247

The setup misses left are short of a cycle between groups of registers in
the same place: the configuration read (``register_address`` to
``response_value``), the round stages under slices 0 and 2 into
``round_mantissa``, and ``out_ready`` into the result FIFO's write pointer.
The hold misses are ``rst_n`` into ``pin_rst_n_reg``, ``out_ready`` into the
chip enables of the result FIFO SRAMs (whose 50 ps hold time at every
corner the repair did not cover), and short paths from the egress and round
registers into the slices' scan inputs. We went on to detailed routing with
these. At the slice, setup gained 20 ps from global route to the extracted
final database (runs 007 and 008).

An earlier attempt from a tree whose pads had been piled on one spot and
legalized afterwards reached -47.3 ps of setup and -61.1 ps of hold here.
Its round stage 1 registers came out about 90 ps apart at FF on the
router's parasitics, against 5 ps on the estimate that the tree was
balanced on.
That is why run 016 legalizes every round of pads before it measures.

Not checked here: timing on extracted parasitics, the shift mode, and the
slice's own paths at the top (the slice models cover only their pins).
