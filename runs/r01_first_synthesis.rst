First synthesis
===============

The whole RTL was synthesized at the slow corner with registers kept (``make
part-synth part-units top-synth``, 8 threads, wire load from the technology LEF). The
partition was built twice: flat for the flow, and with its units kept apart for the
counts below. The partition's units were counted with three solver lanes after the lane
count was chosen; the four-lane figure comes from the flat build before that. The run
built commit 724fd89.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (cells)
     - synthesized (cells)
   * - ``hit_input``
     - 900
     - 370
   * - ``hit_store``
     - 3,300
     - 11,456
   * - ``triplet_search``
     - 1,500
     - 4,870
   * - ``solver_lane``, each
     - 1,700
     - 1,500 to 1,513
   * - ``beta_fitter``
     - 1,500
     - 1,482
   * - ``ghost_arbiter``
     - 2,200
     - 1,769
   * - partition level logic
     -
     - 74
   * - total, units kept apart, three lanes
     - 14,300
     - 24,539
   * - total, flat, three lanes
     -
     - 22,575 (3,745 registers, 355,900 um2)
   * - total, flat, four lanes
     - 16,000
     - 25,575

The store is the cause. Its valid flags, epoch parities and ``next`` bits sit in
registers for four layers by 50 columns by two slots, and the search's 24-entry
snapshot selects among them, so the store alone is three and a half times its estimate.
The lane count moves the partition by about 1,500 cells a lane, so no lane count in the
allowed range of 3 to 6 reaches 16,000. We set ``SOLVER_LANES`` to 3, the nearest. No
logic was added or removed to approach the estimate.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (cells)
     - synthesized (cells)
   * - ``hit_port`` x 4
     - 2,500
     - about 450
   * - ``crossing_counter``
     - 150
     - 120
   * - ``sl_correlator``
     - 3,000
     - about 9,600
   * - ``late_hold`` x 2
     - 2,500
     - about 6,200
   * - ``segment_sorter``
     - 2,500
     - about 9,100
   * - ``ahb_slave`` and ``register_file``
     - 2,000
     - about 5,700
   * - top's own logic, flat
     - 13,000
     - 31,880 (4,617 registers)

The unit figures of the top come from separate builds of each unit at the same corner
and are approximate. The correlator's four-entry queues with their in-flight
comparison, the sorter's eight 64-bit entries with a full ranking, the late hold's
valid and old flags for 512 entries, and 35 32-bit counters in the register file
account for the growth. Both levels stay under the locked planned size with its
allowance (48,000 for the partition, 39,000 for the top).

Timing at synthesis (ideal clocks, wire load only) was -0.71 ns on the partition and
-2.47 ns on the top; both closed at placement (records r02 and r03).
