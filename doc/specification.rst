Rugao-TPG specification
=======================

Rugao-TPG turns the hits of one barrel drift-tube chamber's two phi superlayers into
trigger segments. Four copies of one hardened partition, ``tpg_partition``, each cover
four layers by 48 tubes. The top level, ``rugao_tpg``, feeds them hits, correlates the
superlayers, holds late candidates and sends two 64-bit segment words per bunch
crossing. The process is IHP SG13G2 and the core clock runs at 120.24 MHz, so a crossing
is three core cycles.

This document is binding for both levels, and it gives the reason for each choice that
an engineer would not expect. Everything that the reference model and the testbench need
is stated here, once. Port and register tables are in the interface notes
(*Rugao-TPG interface*).

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition level
     - ``tpg_partition``, instances ``u_part0`` to ``u_part3``
   * - superlayers
     - SL1 is ``u_part0`` (tubes 0 to 47) and ``u_part1`` (48 to 95);
       SL3 is ``u_part2`` (0 to 47) and ``u_part3`` (48 to 95)
   * - core clock
     - ``clk``, 8.316 ns, both levels
   * - fabric clock
     - ``hclk``, 24.95 ns, top only, asynchronous to ``clk``
   * - scan shift
     - mode ``shift``, both clocks at 40 ns
   * - resets
     - ``rst_n`` (core) and ``hresetn`` (fabric), asserted asynchronously
   * - uncertainty
     - setup 0.25 ns, hold 0.05 ns, in every mode

The bunch-crossing clock is not a port. The top keeps a crossing counter and phase,
aligned by ``hit_bc0``, and sends them to the partitions as registered signals.

Units and word formats
----------------------

We work in half-cells for position and in fractions of a crossing for time.

* A *tick* is 1/8 crossing (3.125 ns). Stored hit times and solver inputs are in ticks.
* A *quarter tick* is 1/32 crossing (0.781 ns), the TDC's fine-time unit. Time zero is
  in quarter ticks.
* The maximum drift time ``TMAX`` is 128 ticks (16 crossings, 400 ns), and a drift of
  ``TMAX`` covers one half-cell. Position is in 1/512 half-cell inside the solver and in
  1/64 half-cell in candidates and segments.
* Layers 0 and 2 have tube ``n`` at half-cell position ``2n``. Layers 1 and 3 are
  staggered by half a cell, with tube ``n`` at ``2n+1``.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - layer
   * - 29:23
     - tube within the superlayer, 0 to 95
   * - 22:17
     - pulse width
   * - 16:5
     - crossing number, 0 to 3,563
   * - 4:0
     - fine time in quarter ticks

Candidate word (``cand_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - quality: 0 triplet of layers 0-1-2, 1 triplet of layers 1-2-3, 2 quadruplet
   * - 61
     - replace: this candidate replaces the one already sent with the same group and serial
   * - 60:57
     - group, 0 to 12
   * - 56:53
     - serial of the group's table entry
   * - 52:40
     - time zero: crossing index (8 bits) and quarter ticks (5 bits)
   * - 39:26
     - position at the superlayer's centre plane, signed, 1/64 half-cell, partition-local
   * - 25:14
     - slope, signed, 1/256 half-cell per two layers
   * - 13:3
     - beta term, signed
   * - 2:1
     - layer of the hit that completed the candidate
   * - 0
     - laterality of the first triplet's lowest layer (1 for sigma0 = +1)

Partition-local position counts from local column 0 (see the history store), so local
position ``2c`` half-cells is the wire of local column ``c`` in layers 0 and 2.

Held word (late hold, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - crossing index of time zero, bits 7:4
   * - 43:39
     - quarter ticks of time zero
   * - 38:29
     - superlayer position, bits 9:0 (unsigned, 1/64 half-cell)
   * - 28:20
     - slope, candidate slope shifted right by 3
   * - 19:12
     - beta, the candidate's beta term saturated to -128 to 127
   * - 11:10
     - quality
   * - 9
     - replace
   * - 8
     - partition within the superlayer (0 even, 1 odd)
   * - 7:4
     - group
   * - 3:0
     - serial

A held word is stored at the address ``{row, bin}`` of its key (see the late hold), and
that address holds the rest of time zero and position. A word read from the store is
completed with the row as bits 3:0 of the crossing index and the bin as bits 13:10 of
the position. Everything after the store works on the full 13-bit time zero and 14-bit
position, and a look-up's comparison of crossing indices reduces to bits 7:4. The eight
bits that the address makes redundant carry the beta term. With the reset ``FIT``
setting the term equals the quadruplet's time-zero spread in quarter ticks, at most 64
in magnitude, which the field holds without saturation.

Segment word (``seg_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: 1 SL1 only, 2 SL3 only, 3 pair of SL1 and SL3
   * - 61
     - replace flag: this segment replaces the one already sent with the same identifier
   * - 60:51
     - identifier: partition (2 bits), group (4), serial (4), of the SL1 part of a pair or of the single
   * - 50:39
     - crossing number of time zero, 0 to 3,563
   * - 38:34
     - quarter ticks of time zero
   * - 33:20
     - superlayer position, unsigned, 1/64 half-cell (SL1's for a pair)
   * - 19:10
     - for a pair, SL3 position minus SL1 position in 1/64 half-cell, signed and saturated;
       for a single, the held slope (9 bits) sign-extended to 10
   * - 9:8
     - quality of the SL1 part (or of the single)
   * - 7:6
     - quality of the SL3 part (0 for a single)
   * - 5:0
     - beta, signed

The segment's crossing number is converted from the crossing index when the segment
enters the sorter (see the segment sorter).

The beta field of a single is ``b >>> 2``, with ``b`` its held beta. For a pair it is
``(b1 + b3) >>> 3`` where both parts have quality 2 and ``(b1 + b3) >>> 2`` otherwise,
with ``b1`` and ``b3`` the held betas of the SL1 and SL3 parts. Both superlayers measure
the same particle, so the mean of two quadruplet values is the better estimate, and the
two qualities tell the link how many values entered. A triplet's beta is 0, so a pair
with one quadruplet carries that part's value and a pair of triplets carries 0. Every
case lies within -32 to 31 and needs no saturation. One step is four units of the beta
term, one tick with the reset ``FIT`` setting, which is the resolution of the stored hit
times. A pair carries no identifier of its SL3 part.

Top level
---------

Crossing counter
~~~~~~~~~~~~~~~~

``hit_bc0`` is registered at the pin. The counter holds ``number`` (0 to 3,563),
``phase`` (0 to 2) and ``index`` (8 bits, free-running).

* When the registered ``hit_bc0`` is high, the next state is number 0 and phase 0, and
  the index increments.
* Otherwise the phase advances 0, 1, 2, 0. At the step from 2 to 0 the number
  increments modulo 3,564 and the index increments modulo 256.
* Reset clears all three and clears ``aligned``. The first registered ``hit_bc0`` sets
  ``aligned``.
* A registered ``hit_bc0`` while aligned and the counter is not at number 3,563 and
  phase 2 pulses the ``BC0_ERRORS`` count. The counter still loads.

So a ``hit_bc0`` that is high at the pins in cycle *n* makes the counter show crossing
0, phase 0, in cycle *n+2*. Out of step, it cuts the crossing short: phase 0 then follows
phase 0 or 1, while phase 2 always follows phases 0 and 1. Where phase 0 follows phase 0,
the late hold does not visit the row of the crossing that was cut, and its accesses in
flight go on as the late hold gives. The counter's state passes through one register
(``bx_number``, ``bx_index`` and ``bx_phase``, the *registered counter*). The first two go
to every partition. The top's correlator, late hold and sorter run on the registered
counter too, so their phase 0 falls in cycles *n+3*, *n+6* and so on.

Hit ports
~~~~~~~~~

Each ``hit_port`` has a pin register and a forwarding register, so a hit reaches its
partition's input register three edges after the pins (pin, forwarding, partition
input).

* A hit whose tube lies outside its partition's range (48 x (N mod 2) to that plus 47)
  is dropped at the top and counted in ``HITS_FILTERED`` of that partition.
* Hits are forwarded only while ``hit_enable`` is high. A hit blocked by it is counted
  in ``HITS_BLOCKED``, also where its tube is out of range.
* Seam copies: a hit forwarded by port 0 or 2 with tube 47, or by port 1 or 3 with tube
  48, is also loaded into the forwarding register of the neighbour's guard input
  (port 0 to partition 1, 1 to 0, 2 to 3, 3 to 2). Own and guard copies therefore reach
  the partitions in the same cycle. The guard stream of a partition is at most one
  copy a cycle, so no queue is needed.

``hit_enable`` rises at the second edge after ``aligned`` is set, once the aligned state
has reached the partitions' input registers, so with ``hit_bc0`` high at the pins in cycle
*n* the hits from cycle *n+3* on are forwarded. It rises at the tenth ``clk`` edge after
``rst_n`` rises at the earliest (eight after the top's reset synchronizer releases), and
falls only with reset. ``seg_valid`` and
``seg_first`` stay low until ``aligned`` is set.

Partition
---------

Pipeline
~~~~~~~~

Stages are named by the register they load. Edge numbers count from the partition's
input register (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - 0
     - input registers: hit, guard, ``bx_*``, ``cfg_*``
     - ``hit_input``
   * - 1
     - decode: filter, column, stored byte, SRAM controls
     - ``hit_input``, ``hit_store``
   * - 2
     - access: SRAM samples address and write; flag snapshot
     - ``hit_store``
   * - 3
     - capture of SRAM read data at the pins
     - ``hit_store``
   * - 4
     - time reconstruction and window filter
     - ``triplet_search``
   * - 5
     - lane selection, lane input registers
     - ``triplet_search``
   * - 6 to 9
     - mean-timer solution, result at edge 9
     - ``solver_lane``
   * - 10 to 12
     - candidate fit, result at edge 12
     - ``beta_fitter``
   * - 13
     - group table read, compare and write
     - ``ghost_arbiter``
   * - 16 or later
     - output register (``cand_valid``, ``cand_data``)
     - ``ghost_arbiter``

Hit input
~~~~~~~~~

The decode stage takes the input registers and computes, for the own hit and for the
guard copy alike:

* ``age = (bx_number - crossing) mod 3564``, from the input-registered ``bx_number``.
* The hit is accepted when ``cfg_enable`` is set, ``cfg_width_min <= width <=
  cfg_width_max``, ``crossing < 3564``, ``tube < 96`` and ``age <= 15``. A rejected own
  hit pulses ``stat_hit_filtered``, an accepted one ``stat_hit_accepted``, and an
  accepted guard copy ``stat_guard_accepted``.
* Local column: an own hit takes ``c = (tube mod 48) + 1``. A guard copy with
  ``tube mod 48 = 47`` takes column 0, with ``tube mod 48 = 0`` column 49; any other
  guard copy is rejected (and not counted).
* Crossing index of the hit: ``hidx = (bx_index - age) mod 256``.
* Stored byte: ``{hidx[4:0], fine[4:2]}``. The stored time resolution is one tick
  (3.125 ns); the two low fine bits are dropped for every hit, the searching one too.
* Epoch bit: ``bx_index[4]`` of the input register. An epoch is 16 crossings.

History store
~~~~~~~~~~~~~

Each layer has one ``sram_2p_512x32``. Word ``j`` (address ``{4'b0, j[4:0]}``, ``j`` from
0 to 24) holds local columns ``2j`` and ``2j+1``, two hits each:

.. list-table::
   :header-rows: 1

   * - bits
     - column, slot
   * - 7:0
     - ``2j``, slot 0
   * - 15:8
     - ``2j``, slot 1
   * - 23:16
     - ``2j+1``, slot 0
   * - 31:24
     - ``2j+1``, slot 1

Only 25 of the 512 words are used. The 512 x 32 macro is a fixed input of the design
and is kept at its full size.

Columns 1 to 48 are the partition's own tubes and live in the SRAMs. Columns 0 and 49
are the guard columns and live in registers (four layers, two columns, two slots), not
in the SRAMs. Guard copies are not queued for a spare SRAM port. In registers a guard
copy is never delayed or dropped, and every search sees it without a bypass through a
queue.

Each stored hit (SRAM byte or guard register) has a valid flag and an epoch parity in
registers, and each column has a ``next`` bit that names the slot to overwrite when
both are valid. Reset clears the flags and ``next``; the SRAMs need no initialisation.

Access cycle. In the cycle after the decode stage (the access cycle):

1. Epoch clear. If the decode stage's epoch bit differs from the one of the previous
   cycle, every valid flag whose parity equals the new epoch bit is cleared. Cleared
   flags already read as clear in this cycle's snapshot. A stored hit thus lives 16 to
   32 crossings.
2. Snapshot. For an own hit in layer ``L`` and column ``c`` the search reads, in each
   of the three other layers, word ``jl = (c - 1) >> 1`` on port A and word ``jl + 1``
   on port B. Together they cover columns ``2jl`` to ``2jl + 3``, which hold every cell
   that a track through the hit can cross (``c - 1`` to ``c + 1`` in the layer two away,
   and the two staggered neighbours in the adjacent layers). The valid flags and
   parities of those 24 entries are registered with the request. Entries in columns 0
   and 49 are taken from the guard registers' next state, so a guard copy in the same
   access cycle is seen.
3. Write. An accepted own hit writes its byte into its own layer on port A, with the
   bit mask on that byte only. The slot is 0 if slot 0 is clear, else 1 if slot 1 is
   clear, else ``next``. ``next`` becomes the other slot, the flag is set and the parity
   is the epoch bit. An accepted guard copy does the same in the guard registers.
4. Port B of the searching hit's own layer is idle. A layer is never read and written
   in one cycle, since only the own hit's layer is written and it is not read.

The SRAM read data of both ports of all four layers are captured at the pins at edge 3,
with no logic in between. The captured data and the snapshot travel together into the
triplet search. An own hit that is rejected, or a cycle without an own hit, starts no
search and reads nothing.

Triplet search
~~~~~~~~~~~~~~

Time reconstruction (edge 4). Let ``e`` be the search's epoch bit and ``E`` the
input-registered ``bx_index`` that gave it, with its low four bits cleared. A stored byte ``{x, f}`` with
parity ``p`` has the relative crossing

``rc = sext5(x ^ {p, 4'b0}) - 16 * (p != e)``

and the relative time ``T = 8 * rc + f`` ticks, from -256 to 127. The searching hit has
``p = e``. Because a hit is at most 15 crossings old at decode, its crossing index lies
within 15 of its epoch's start, and this value is exact.

Triplets. Only triplets of three consecutive layers are formed: type A (layers 0, 1, 2)
and type B (layers 1, 2, 3). Every hit forms both types. In a triplet with positions
``p0, p1, p2`` (half-cells, by layer) the middle cell is a staggered neighbour of both
others: ``|p1 - p0| = 1`` and ``|p2 - p1| = 1``.

For each type the 16 triplets are numbered ``{g1, g2, sx, sy}`` (g1 most significant):

* The searching hit is an outer layer of the triplet (layer 0 or 2 of type A, layer 1 or
  3 of type B): ``g1`` is 1 if the middle cell is to the right (``+1``) of the hit, ``g2``
  is 1 if the far cell is to the right of the middle cell, ``sx`` is the middle cell's
  slot and ``sy`` the far cell's.
* The searching hit is the middle layer (layer 1 of type A, layer 2 of type B): ``g1`` is
  1 if the lower layer's cell is to the right of the hit, ``g2`` likewise for the upper
  layer's, ``sx`` and ``sy`` are their slots.
* The searching hit is not in the triplet (type B of a layer-0 hit, type A of a layer-3
  hit): triplet ``n`` takes the cells and slots in layers 1 and 2 of the hit's own triplet
  ``n``, and in the outer layer (3 or 0) the first eligible entry of the cell at -1
  half-cell from the inner cell (layer 2 or 1), slot 0 then 1, then of the cell at +1,
  slot 0 then 1. The outer cell three half-cells from the hit is not in the snapshot for
  half the columns (at -3 from a layer-0 hit in an odd column, at +3 from a layer-3 hit in
  an even column), so a track that steps three half-cells that way is not completed there.

A triplet is eligible when its other entries are valid and each of their times lies
within 128 ticks of the searching hit's (``|T_k - T_hit| <= 128``). The eligible
triplets are taken in the order type A 0 to 15, then type B 0 to 15, and the first
``SOLVER_LANES`` go to lanes 0 upward at edge 5. If any eligible triplet is left over,
``stat_triplet_overflow`` pulses for one cycle.

A lane input holds the type, ``p0, p1, p2`` (local half-cells), ``T0, T1, T2`` (ticks,
signed) and the slot of each layer's entry. The search also passes ``E`` and the
searching hit's layer down the pipeline.

Solver lane
~~~~~~~~~~~

Each lane solves one triplet in four cycles. With ``W = p0 - 2 p1 + p2``, a laterality
is a choice of sides ``(sigma0, sigma1, sigma2)``, each +1 or -1, for the track against
each wire. The six lateralities with ``L = sigma0 - 2 sigma1 + sigma2`` not zero are
solved, in this order: (+1, -1, +1), (-1, +1, -1), (+1, +1, -1), (-1, -1, +1),
(-1, +1, +1), (+1, -1, -1). The two with ``L`` zero leave time zero undetermined. For each:

* ``t0q = (512 W + 4 (sigma0 T0 - 2 sigma1 T1 + sigma2 T2)) / L``, time zero in quarter
  ticks relative to ``E``. This is the mean-timer relation for a straight track with the
  drift ``TMAX`` per half-cell. The division is exact, since ``L`` is 2 or 4 in magnitude
  and the numerator is a multiple of 4. For the first two lateralities it reduces to the
  classic ``S + 128 W sigma0`` with ``S = T0 + 2 T1 + T2``.
* Drifts ``D_k = 4 T_k - t0q``. The laterality is valid when every ``D_k`` lies in
  0 to 512.
* Positions ``X_k = 512 p_k + sigma_k D_k`` and slope ``M = X2 - X0``.

The lane's result has two options. Option 0 is the valid laterality with the smallest
``|M|``, the earlier in the order above on a tie. Option 1 is the first other valid
laterality in that order, and is absent where only one is valid. If none is valid the
lane's result is invalid. The alternating lateralities solve tracks that cross between
the wires, and the other four solve inclined tracks whose cells step the same way in all
three layers. For each option:

* Inverse-velocity term: ``t0c = t0q - (1 + a) * cfg_ivel``, with ``a`` 0 for type A and
  1 for type B. ``cfg_ivel`` is the arrival delay per layer of a slow particle, in
  quarter ticks, so ``t0c`` refers to layer 0.
* Position at the centre plane (between layers 1 and 2): ``pos = (4 X1 + M) >>> 5`` for
  type A and ``(4 X1 - M) >>> 5`` for type B, in 1/64 half-cell.
* Slope ``slope = M >>> 1``, in 1/256 half-cell per two layers.

``>>>`` is an arithmetic shift (rounding towards minus infinity).

Beta fitter
~~~~~~~~~~~

The fitter turns the lanes' results of one search into at most one candidate, in three
cycles.

1. Quadruplet. An option ``a`` of a type A lane and an option ``b`` of a type B lane join
   when both lanes share the same cells and slots in layers 1 and 2, ``a`` and ``b`` put
   the track on the same sides of the wires of layers 1 and 2 (``sigma1, sigma2`` of
   ``a`` equal ``sigma0, sigma1`` of ``b``), and ``|t0c_b - t0c_a| <= cfg_spread_max``.
   The first pair of lanes ``(i, j)`` in the order of ``i`` then ``j`` with a joining pair
   of options is taken, and of its joining pairs the one with the smallest
   ``|t0c_b - t0c_a|``, the earlier in the order (0, 0), (0, 1), (1, 0), (1, 1) on a tie.
   Then ``delta = t0c_b - t0c_a``, ``t0 = 2 t0c_a - t0c_b`` (the joint time zero),
   ``beta = sat11((delta * cfg_beta_scale) >>> 4)``, ``pos = (pos_a + pos_b) >>> 1``,
   ``slope = (slope_a + slope_b) >>> 1``, quality 2, laterality of ``a``.
2. Otherwise the first valid lane gives a triplet candidate with ``t0c``, ``pos``,
   ``slope`` and laterality of its option 0, beta 0 and quality equal to its type.
3. Otherwise there is no candidate.

The multiply is the fitter's single 13 x 8 bit product. ``sat11`` saturates to a signed
11-bit value. Time zero becomes absolute: ``t0abs = (32 E + t0) mod 8192`` (crossing index
and quarter ticks). The group is ``pos >>> 9`` clamped to 0 to 12 (four tubes a group).

Ghost arbiter
~~~~~~~~~~~~~

The arbiter keeps a table of 13 entries, one per group, in registers. An entry is empty,
holding or sent, and holds a candidate, a serial (4 bits), a hold count and a life
count. A candidate and an entry are related when their time zeros differ by at most 64
quarter ticks (two crossings), modulo 8192. Candidate ``N`` is better than the entry when
its quality is 2 and the entry's is not.

In the cycle that the fitter's result for group ``g`` arrives (edge 13), entry ``g`` is
read, compared and written:

* Empty, or sent and unrelated: the entry holds ``N``, the serial increments, replace
  is 0, the hold count is 2.
* Holding and related: if ``N`` is better it takes the entry's place (serial, replace
  and hold count unchanged); otherwise ``N`` is suppressed.
* Holding and unrelated: ``N`` is suppressed.
* Sent and related: if ``N`` is better the entry holds ``N`` with replace 1 and the same
  serial, hold count 2; otherwise ``N`` is suppressed.

A suppressed candidate pulses ``stat_cand_suppressed``. The hold count falls by one a
cycle to 0. Each cycle, the lowest-numbered holding entry whose count is 0 at the start
of the cycle is loaded into the output register and becomes sent, with a life of 24
cycles; ``stat_cand_emitted`` pulses. A sent entry's life falls by one a cycle and the
entry becomes empty at 0, so a candidate whose table write comes up to 24 edges after the
entry's emission sees it as sent. A candidate arriving for an entry that is emitted in the
same cycle sees it as sent too. Reset empties every entry and sets its serial to 0, so a
group's first candidate has serial 1. So the earliest output is at edge 16, three cycles after the
table write: the hold window of one crossing merges the candidates of a track that
arrive within a crossing.

A better candidate that arrives after its group was sent goes out with replace set and
the first one's serial, so the top can remove the first one or, where it has already
left, mark the replacement (see the correlator).

Top: correlation, late hold and sorting
---------------------------------------

Candidates from the partitions pass two boundary registers at the top (two edges). The
farthest partition's candidate pins are 3 mm from the correlator on a 6.2 mm die, so the
first register stands near its partition and the second near the correlator.

Correlator input stage
~~~~~~~~~~~~~~~~~~~~~~

At the edge after the second boundary register, each candidate is converted to its
superlayer and registered (the input stage): ``spos = pos - 128 + 6144 * (partition
odd)``, clamped to 0 to 12,287, and its identifier is ``{partition, group, serial}``. In
the next cycle, per superlayer:

* Seam duplicates. Each superlayer keeps the last four candidates whose ``spos`` lies
  within 8 half-cells of the seam at 6,144 (``|spos - 6144| <= 512``). A kept candidate is
  compared with the arrivals of the 64 cycles after the cycle that kept it. A new
  candidate from the other partition with ``|spos - spos'| <= 64`` and time zeros within
  16 quarter ticks of a kept one is a duplicate: it is dropped and counted in
  ``SEAM_DUPLICATES``. Of two matching candidates in one cycle, the odd partition's is
  dropped only where the even one is kept. Surviving seam candidates are kept, overwriting the oldest. The comparisons
  may be made a cycle early, against the kept candidates as they will stand, since
  only the result's timing is seen.
* Replacements. A candidate with replace set removes the candidate of the same
  identifier wherever it still is in the top: in either pending queue, as a single in the
  sorter or in the late hold (see the write list). Where one is removed the replacement
  goes on with replace cleared. Where the first candidate is a part of a pair in the
  sorter, held or sent, the replacement takes its place in that pair and goes no further
  (see the segment sorter). Where none is found the replacement goes on with replace set
  and counts in ``REPLACE_UNMATCHED``, and its segment tells the link that it replaces the
  segment of that identifier. This is the case where the first candidate has already left
  the top as a single or has been dropped. An unmatched SL3 replacement is released at
  once as a single and takes no part in the pairing, because a pair carries the
  identifier and replace flag of its SL1 part alone and would lose its own. An unmatched
  SL1 replacement pairs like any candidate, and its pair carries its flag. A replacement that finds its first candidate
  as a queue head in the head's phase-2 cycle removes it before its look-up pair and its
  write.

Survivors that do not pair in flight enter their superlayer's pending queue (four
entries) at the end of that cycle. A candidate arriving at a full queue is released at
once as a single (``LATE_OVERFLOW``). A queue counts as full with four entries. An entry
that leaves earlier in the same cycle (paired in flight, or removed) frees its place for a
later arrival of that cycle, while a head that leaves in that cycle still counts.

Pairing
~~~~~~~

The pairing key of a candidate is its time zero's crossing index (8 bits) and its
position bin ``spos >> 10`` (eight tubes a bin, bins 0 to 11). An SL1 and an SL3
candidate with equal keys form a pair. We pair on equal keys because one look-up reads
one entry; a track whose two superlayers give time zeros in different crossings, or
positions in different bins, comes out as two singles.

* In-flight comparison. Each cycle the SL1 arrivals are handled first, even partition
  first, then the SL3 arrivals. Each arrival is compared with every entry of the other
  superlayer's pending queue as it stands after the earlier arrivals of the cycle, in
  which an earlier arrival that did not pair already sits. On a match the pair is
  formed at once and the partner leaves its queue; of several matches the oldest entry
  is taken. An arrival that does not pair enters its own queue.
* Look-up and write. The head of superlayer s's queue looks up the other superlayer's
  late-hold SRAM at its key in that SRAM's look-up slot, and then writes itself into its
  own SRAM in that SRAM's write slot. A look-up whose valid flag is clear is a miss
  with no read.

Late hold
~~~~~~~~~

Each superlayer has one ``sram_1p_256x48`` with address ``{row, bin}``, where ``row`` is
the time zero's crossing index modulo 16. Each entry has two flags in registers, ``valid``
and ``old``. The single port serves one access a cycle, on a fixed schedule by the
registered counter's phase. Its clock edge at the start of a cycle samples the address
of that cycle's access:

* Look-up (SRAM access in the phase-1 cycle). The queue head and its key are taken as
  they stand at the start of the phase-0 cycle (if that head leaves in the same cycle,
  the crossing has no look-up), the word is captured at the end of the phase-1 cycle, and in the
  phase-2 cycle the held time zero's crossing index is compared with the key. Equal, with
  the entry's flag still set: the pair is formed and the flag cleared. Otherwise it is a
  miss, and the miss also decides the write.
* Write (SRAM access in the phase-0 cycle that follows). The head is written with
  ``valid`` set and ``old`` set if its time zero is 16 or more crossings old (by the
  registered counter's index). If its time zero is already 32 or more crossings old, or
  the entry's ``valid`` is set, it is released as a single instead; the second case counts
  in ``LATE_OVERFLOW``. The test sees the flags as they stood at the start of the phase-2
  cycle, so where the other superlayer's look-up takes the same entry in that cycle, the
  head is still released as a single and counted.
* Release (SRAM access in the phase-2 cycle). In the phase-1 cycle of a crossing whose
  index is ``i``, the row ``r = i mod 16`` is visited: the lowest bin with both flags set is
  chosen for release and its ``valid`` clears at the end of that cycle; every other valid
  entry of the row gets ``old`` set. The chosen word is read in the next cycle and enters
  the sorter as a single two cycles after it was chosen, unless its replacement discards it
  first (see the write list).

A ``hit_bc0`` out of step can bring phase 0 early (see the crossing counter). Each access
in flight then goes on by its own state:

* A look-up that meets phase 0 before its phase-2 cycle is dropped, with no compare, pair,
  write or single. Its queue's head looks up again from that phase-0 cycle.
* A write needs only its phase-2 cycle and the edge that closes it, so no step cuts it.
* A release enters the sorter two cycles after its choice, completed with its own row and
  bin. Its crossing number follows the counter of the cycle in which it enters.

The port still serves one access a cycle, because the phase of each cycle drives it alone.

The write's age tests use the index of the phase-2 cycle that decides the write. Rows
are visited every 16 crossings and an entry's row is its time zero modulo 16, so an entry
is released at the visit at which its time zero is 32 crossings old. A partner whose
look-up comes before that finds it. Only one entry of a row is released a visit; another
due entry of the same row waits 16 crossings for the next visit. A write onto a valid
entry counts in ``LATE_OVERFLOW`` even where the head is also too old to hold.

A queue head that is paired by an arrival while its look-up is under way leaves the
queue, and the look-up result is discarded. Pairs and singles go to the sorter. Where
several enter in one cycle they are taken in this order: in-flight pairs in the order
of their arrivals, look-up pairs (SL1's head first), singles from full queues and
unmatched SL3 replacements (by port), singles from the write slot, late-hold releases (SL1
first).

Write list
~~~~~~~~~~

A first candidate that waits in the late hold is found by its replacement through a
write list in registers, one per superlayer. The list has eight slots, each holding an
identifier (partition bit, group and serial), a late-hold address and a flag.

* Filling. At the end of every phase-2 cycle the slots move down by one and slot 7 is
  dropped. Slot 0 takes the write committed in that cycle, with its flag set, or stays
  empty. A head that is removed or paired before its write, or that becomes a single,
  fills nothing. A slot is thus searched in the 24 cycles that follow its write, or longer
  where a ``hit_bc0`` out of step leaves out a phase-2 cycle.
* Leaving. A slot's flag clears at the end of the cycle in which its entry leaves the
  store, which is the phase-2 cycle of a look-up that takes it for a pair, or the cycle
  in which its released word enters the sorter, whatever the phase of that cycle.
* Search. In its arrival cycle a replacement compares its identifier with the flagged
  slots of its own superlayer's list. On a match the entry is removed, the slot's flag
  clears and ``LATE_REMOVED`` counts. If the entry's release has not been chosen, its
  ``valid`` clears at the end of that cycle. If it was chosen in an earlier cycle, the
  released word is discarded and does not enter the sorter.

A removal acts before every other use of the flags in its cycle. The release choice,
the look-up's flag test and comparison, and the write test all see the entry as empty.
A visit in that cycle releases the next due entry of the row, if there is one, and a
look-up of the entry misses. A write to the same address in that cycle is committed and
fills slot 0. Two replacements in one cycle each remove their own first candidate, and
both count. The identifiers can be compared a cycle ahead, in the input stage, so the
arrival cycle only masks flags and the latency does not change.

The list's size follows from the arbiter. A replacement is sent at most 27 cycles after
its first candidate (a sent entry lives 24 cycles, and an entry that holds is sent three
cycles after its write), and both take the same path to the arrival cycle. A write is
committed in the third cycle after its arrival at the earliest (arrival in phase 2,
look-up from the next phase 0), so the replacement arrives within the 24 cycles in which
the slot is searched. At most one write is committed per crossing and superlayer, so the
eight slots never overflow.

An identifier recurs only after 16 new serials in its group. A new serial needs an empty
or sent entry, and an entry that holds is sent three cycles after its write, so that
takes at least 48 cycles. A write is committed at most 11 cycles after its arrival (with
three entries ahead in the queue) and its slot is searched for 24 cycles more while the
counter is in step. A slot can therefore be matched only by the replacement of its own
candidate. A replacement is a quadruplet, which is never replaced, so a slot is matched at
most once.

Segment sorter
~~~~~~~~~~~~~~

The sorter holds up to eight segments in registers. A segment entering in a cycle is
written at the next edge and converts its crossing index into a crossing number with the
registered counter:
``number = (bx_number - ((bx_index - t0 index) mod 256)) mod 3564``. A pair takes the time
zero of its SL1 part. A new segment takes the lowest entry that is free at the start of
the cycle.

In every phase-2 cycle the sorter picks the best two held segments: pairs before
singles, then the higher quality sum, then the earlier entry cycle, then the lower entry
number. Both picks leave their entries at the end of that cycle. The first is loaded
into the output register then, with ``seg_first`` high, and the second waits in the
output stage and is loaded one cycle later. The third cycle of the crossing
carries no segment. A held segment that loses four times is dropped (``SORTER_DROPS``),
and a segment that finds the sorter full is dropped too. Once aligned, ``seg_first`` is
high every third cycle, whether or not ``seg_valid`` is high: with the first ``hit_bc0``
high at the pins in cycle *n*, it is high from cycle *n+3* on (*n+3*, *n+6* and so on).
``seg_data`` is zero in every cycle in which ``seg_valid`` is low, and ``rst_n`` clears it
at once, with ``seg_valid`` and ``seg_first``.

An entry of a pair holds the identifier, position, quality and held beta of both parts, and
the position difference and beta field are formed as the segment leaves. A replacement
looks for its identifier among the held singles and removes the single that it finds. A
single whose replacement arrives in a phase-2 cycle takes no part in that cycle's pick, so
it is always found. Among the held pairs it looks for the
identifier of the part of its own superlayer and takes that part's place: the SL3 part's
fields, or the SL1 part's fields with its time zero, whose crossing number is converted in
the replacement's arrival cycle. The pair keeps its entry, order of entry, losses and
replace flag, so a pair taken back from the sent list still carries replace when a part of
it is replaced while it is held. A pair with a part replaced in a phase-2 cycle takes no
part in that cycle's pick. Replacements of both parts in one cycle both take effect.

Each phase-2 cycle also writes both of its picks into the sent list, each where it is a
pair with a triplet part. The list has two lanes of nine places, one for first picks and
one for second picks. At the end of every phase-2 cycle each lane writes its pick over its
oldest place, and the write place goes round the nine, so a sent pair stays in the list
until the end of the ninth phase-2 cycle after its pick. Places never move, and only the
written place of a lane takes a clock edge. A place keeps what the pair's word needs again:
the identifiers of both parts, the SL1 part's crossing number, quarter ticks, position
and quality, the SL3 part's position and quality, and the held beta of a quadruplet part.
A pair of two quadruplets has no part to replace and is not written. The sent list takes
no sorter entry, so the eight entries hold only segments still to be sent, whatever their
qualities.

A replacement of a part of a sent pair in the list takes the pair back. The pair, with
that part replaced, enters the sorter on the replacement's own port as a pair with
replace set, in the order of the segments entering in that cycle, and its place is
cleared. The other part comes from the list, or from its own replacement where that
arrives in the same cycle. The pair's crossing number is the one kept in the list, or
where the SL1 part is replaced, the replacement's, converted in its arrival cycle. The
link then replaces the pair that it has, which it knows by the SL1 identifier. Every
replacement of a sent pair's part takes its pair back in its arrival cycle, so up to four
pairs are taken back in one cycle, one on each of ports 0 to 3. Where the replacements of
both parts of one sent pair arrive together, the pair enters on the SL1 replacement's
port.

A replacement arrives at most 27 cycles after its first candidate (see the write list),
and a pair is picked at the earliest in the cycle after its later part arrived, so nine
crossings cover every replacement of a sent pair, and an identifier does not recur within
them. The two lanes keep both picks of every crossing, the sorter's full rate, in 18
places of 75 bits.

Latency
-------

From the edge that registers a hit at the top's pins to the edge that loads the
segment into ``seg_data``, for the last hit of a track whose partner superlayer's
candidate is already on its way or waiting, with no contention, the edges are:

.. list-table::
   :header-rows: 1

   * - stage
     - edges
   * - top forwarding register
     - 1
   * - partition input register to fitter result (partition edges 0 to 12)
     - 13
   * - arbiter table write, hold window and output register
     - 4
   * - top boundary registers and input stage
     - 3
   * - pairing, in flight or through the queue and a look-up
     - 1 to 7
   * - sorter entry, slot alignment and output register
     - 1 to 4
   * - total
     - 23 to 32

The limit of 36 cycles is for such a track, without contention or late holding. The
testbench prints the largest latency of the workload's probe tracks as ``FIGURE
latency_cycles``. Every probe's candidate pairs without late holding, but a probe can
still wait in the sorter behind other segments, so the figure can lie above the table's
32 edges.

Configuration and status
------------------------

The register file lives in the core domain; the AHB-Lite slave lives in the ``hclk``
domain. Each access crosses by a four-phase handshake.

* The slave registers the address phase (address, direction) of a selected ``NONSEQ``
  or ``SEQ`` transfer, and the write data in its first data-phase cycle. These held
  registers take no reset.
* It raises ``req`` only when the synchronized ``ack`` reads low and the synchronized
  core-ready status reads high. The core executes the access on the synchronized
  rising edge of ``req`` and raises ``ack``; read data stay in a core register until the
  next access. The slave completes the transfer (``hreadyout`` high, ``hresp`` OKAY)
  once the synchronized ``ack`` is high, and drops ``req``; the core then drops ``ack``.
* While the synchronized core-ready status is low, an access is answered with the
  two-cycle ERROR response and raises no request. If core-ready falls while a request
  is waiting, the request is withdrawn and the transfer ends with ERROR.
* The synchronizers of ``ack`` and core-ready in the ``hclk`` domain have no reset, so
  they hold the true values when ``hresetn`` releases, and the first access after
  ``hresetn`` proceeds normally.
* Only ``req`` and the slave's state machine take ``hresetn``, which is used directly
  (recovery and removal timed). A fabric reset in mid-access leaves the held address
  and data as they were, so an access already seen by the core completes correctly
  there.
* Transfers with ``hsize`` other than word are answered with ERROR.

The partitions' ``stat_*`` pulses pass one register at the top before they reach the
counters, for the same distance, so a partition's event counts one cycle after its pulse
at the partition's pin. The top's own events count in the cycle of the event.

The register map is in *Rugao-TPG interface*, section *Register map*.

Resets
------

* ``rst_n`` clears the core domain of both levels through a two-stage reset
  synchronizer in each level, bypassed in ``scan_mode``. The core leaves reset at the
  second ``clk`` edge after ``rst_n`` rises, and a ``hit_bc0`` at the pins in those cycles
  may be missed. At the top it also clears the register file's
  ``ack`` and the ``req`` synchronizer. It must stay low for at least 12 ``hclk`` periods
  (300 ns) with both clocks running. That covers the slave's detection of core reset (3
  ``hclk`` cycles), the withdrawal of a waiting request (1), the fall of ``req`` through
  the core's synchronizer (2 ``clk`` cycles), and margin.
* Flags behind clock gates (the history store's and the late hold's) take their reset
  through a gate that opens while the reset is asserted, so both clocks must run during
  the minimum ``rst_n`` length.
* ``hresetn`` clears the slave's state machine and ``req``. It must stay low for at least
  2 ``hclk`` periods.
* After ``rst_n`` releases, accesses end with ERROR until the core-ready status has
  crossed (at most 2 ``clk`` and 3 ``hclk`` cycles), and hits are blocked until the
  counter is aligned (see the hit ports). After ``hresetn`` releases, the first access is
  served normally.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``hclk``
     - ``clk``
     - ``req``
     - two-stage synchronizer
   * - ``hclk``
     - ``clk``
     - held address, direction, write data
     - stable while ``req`` is high, qualified by the synchronized ``req``
   * - ``clk``
     - ``hclk``
     - ``ack``, core-ready
     - two-stage synchronizer, no reset
   * - ``clk``
     - ``hclk``
     - read data
     - stable while ``ack`` is high, qualified by the synchronized ``ack``
   * - pin
     - ``clk``
     - ``rst_n`` release
     - reset synchronizer in each level

Sizes and margins
-----------------

* The partition's cell count is set by ``SOLVER_LANES``, 3 to 6, chosen at the first
  synthesis to come nearest 16,000 cells. The first synthesis gave 22,575 cells with
  three lanes and 25,575 with four, because the history store's flags and snapshot alone
  take 11,500, so ``SOLVER_LANES`` is 3. The top's own logic, estimated at 13,000, came to
  31,880 cells at the first synthesis and about 37,400 at RTL freeze, with the write
  lists, the second boundary register and the status register; most of it is in the
  correlator, the sorter and the register file's counters. The RTL changes after freeze
  for the failing cases of release 1.1 brought the partition to 27,137 cells (the lanes'
  second laterality, both triplet types from every hit and the fitter's joint choice) and
  the top's own logic to 38,680 logic cells in sign-off's count, which leaves out buffers
  and ties (the sorter's pair parts and cycle-ahead search, run r22). The sorter's sent
  list, with the entries' shared inputs, brought it to 40,364 at the default synthesis
  effort, and at the highest effort it holds 38,588 (run r25). The list's second lane and a
  take-back on each of ports 0 to 3, with the list written round its places and the
  take-back's finds registered, bring it to 41,942 (run r27), with 7,230 registers. Both
  stay within the cell limits locked for sign-off with their allowance of 1.5 times the
  planned size (48,000 cells for the partition, 42,000 for the top, planned at 28,000
  cells), the top by 58 cells.
* The SRAM read path: clock to output 6.56 to 6.62 ns at the slow corner, so with
  0.25 ns uncertainty, 5% derate and a scan flop's setup of about 0.31 ns, about 0.75 ns
  is left for wire and local skew. Every read data bit goes straight into a capture
  register placed at its pin, and each SRAM clock pin stays within 0.3 ns of its
  capture registers.
* SRAM input hold is about 1.0 ns at the slow corner and 0.37 ns at the fast one, so
  hold is repaired at both corners.
* The per-layer R and C that the flow uses before routing are held against extraction on
  the routed partition: net capacitance within 10% for 90% of the nets over 50 um, and the
  slack of the 200 worst endpoints within 0.25 ns.
* Setup margins by stage, each at most 8% of the period (0.665 ns). The basis is the routed
  partition: the largest loss of setup slack from a stage to sign-off over the 200 worst
  sign-off endpoints. Placement keeps 0.50 ns (6.0%), from 0.484 ns on run r04. The clock
  tree keeps 0.05 ns, from 0.033 ns. Routing's margin is kept at global route and covers
  detailed routing, fill and extraction up to sign-off. The partition lost 0.036 ns there
  on run r04 and 0.042 ns on run r18, but the top with spare cells lost up to 1.1 ns on the
  sorter's nets, which detailed routing took round the congested north band (run r20).
  Global route therefore keeps 0.40 ns (4.8%); the top's repair reaches part of it and the
  ECO the rest. The routed layout is timed on sign-off's own extraction at its
  RC corners, where the loss over the 200 worst endpoints is 0 (run r18). The ECO's repairs
  are timed on estimates for the nets that it routes again, which read up to 0.074 ns
  optimistic on the top (run r20), so the ECO keeps 0.10 ns (1.2%); detailed routing has no
  margin of its own.
* Epochs start on multiples of 16 crossings, so the search context carries the epoch
  start (``ebase``) beside the lanes and into the fitter as its crossing index over 16, in
  four bits, and the fitter's time-zero adder takes it shifted left by nine (32 E with
  E = 16 ``ebase``). Until run r13 the context carried the crossing index itself, whose
  four low bits were always zero, in 20 flops a partition that held 0 after their first
  load; the routed netlist showed their data pins tied low. They were removed after RTL
  freeze for that reason (run r14, *RTL changes after freeze* below).

Floorplan and clocking
----------------------

The partition's SRAMs are stacked flush with the west edge in their drawn orientation,
pins facing south, each with a band under it for its write and capture registers. The
logic column on the east holds the search, the lanes, the fitter and the arbiter. Hits
and ``bx_*`` enter on the south edge, candidates, ``cfg_*``, ``stat_*`` and scan leave on
the north edge above the column, and ``clk`` enters mid-height on the east edge.

Search logic that reads all four SRAMs, placed in a band, sent about 240 nets over each
SRAM, where only TopMetal1 crosses them, and global routing overflowed. Each band is
therefore fenced during global placement to the cells that serve only its own SRAM,
and everything shared lives in the column.

The top places the four partitions in a row with channels of 39.84 um, a south band for
the hit ports, the crossing counter and the clock trunk, and a north band for the
correlator, the two late-hold SRAMs (pins facing south), the sorter under the segment
pins and the AHB slave at the west end. The late-hold SRAMs stand 450 um either side of
the centre, SL1's to the west and SL3's to the east, rather than at the two ends: on a
6.2 mm die the ends are 3 mm from the sorter, and the look-up result missed the cycle by
1.2 ns at placement. Soft placement blockages keep logic out of the channels, which
otherwise filled with the correlator's cells and overflowed global routing.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 7a22607. From there on an RTL change needs a reason from a
report, a review or a failing test, and the outlines below stand.

The outlines are fixed from the routed partition of run r04 (452,147 um2 of cells with
the tree, hold repair and fill excluded).

* Partition die 1,506.24 x 997.92 um (1,503,107 um2): four tiers, each a band of 7 rows
  (26.46 um) under an SRAM slot of 59 rows (223.02 um). A band holds 7,500 to 8,340 um2 of
  its own SRAM's registers and logic, which its six free rows (the row under the SRAM is
  kept for the router) hold at 48 to 53%. The column holds the other 420,514 um2, which
  at 52% needs 810.4 um over the full height, so the die is 3,138 sites wide.
* Top die 6,224.16 x 1,406.16 um (8,752,165 um2): four partitions at a pitch of
  1,546.08 um with five channels, a south band of 12 rows (45.36 um) and a north band of
  96 rows (362.88 um). The south band's hit and crossing buses only cross it, so it is
  about a sixth full; the north band holds the 118.78 um SRAMs and the logic under
  their pins at about a third. With the write lists in, 80 rows overflowed global
  routing beside the SL1 SRAM.

The routed partition on this outline (run r06) holds the column at 52.0% and the bands
at 48.2 to 51.6%.

RTL changes after freeze
~~~~~~~~~~~~~~~~~~~~~~~~

* The epoch start in the search context and the fitter lost its four always-zero low
  bits (section *Sizes and margins*). Reason: run r13, where the routed partition's
  netlist showed the first context stage's four scan flops with their data pins tied low.
  No output changes; the testbench, the equivalence proofs and sign-off ran again on the
  changed RTL in run r14.
* Every hit forms both triplet types: a hit in layer 0 or 3 forms the other type from its
  own triplet's cells in layers 1 and 2 and the first eligible outer cell beside them.
  Each solver lane hands the fitter two lateralities, and the fitter joins the type A and
  type B options whose sides agree in layers 1 and 2 and whose time zeros lie closest
  within ``cfg_spread_max`` (sections *Triplet search*, *Solver lane*, *Beta fitter*).
  Reason: the testbench case ``fit``, which fails on release 1.1. Its track at +0.343
  half-cell per layer came out with time zero 118 quarter ticks late, beta -60 and slope
  116, and a track at +0.1 completed in layer 0 gave only a type B triplet. The pipeline
  edges are unchanged.
* A replacement of either part of a pair in the sorter takes that part's place in the
  pair while the pair is held, and takes a sent pair back from the sent list, when it is
  sent again with replace set (sections *Correlator input stage*, *Segment sorter*).
  Reason: the testbench case ``replace``, which fails on release 1.1, where the SL3 part
  of a pair was lost when its SL1 part was replaced, and an SL3 part's replacement was
  sent as a single beside its pair. To meet timing, the sorter compares a replacement's
  identifier with every entry and place in the input stage and registers the matches,
  and the late hold reads its look-up's and write's flag tests, and the correlator the
  write's age test, in phase 1 and registers them, and an entry's clock gates open on its
  registered free state or a part replacement, so that a free entry loads zero at every
  edge. None of these changes an output.
* A picked pair with a triplet part leaves its sorter entry and waits in the sent list
  (section *Segment sorter*). Reason: the testbench case ``pairs``, which fails on release
  1.2, where 90 pairs of triplets at one a crossing filled the eight entries with sent
  pairs and 18 of them were dropped. To make room, the entries take ports 4 and 6, and
  ports 5 and 7, through one input each, since the look-up ports carry segments in phase 2
  only and the release ports never do, and the top is synthesized at the highest effort.
  Neither changes an output.
* The sent list keeps both picks of a phase-2 cycle in two lanes, and every replacement
  of a sent pair's part takes its pair back on its own port in its arrival cycle (section
  *Segment sorter*). Reason: the testbench cases ``pairs`` and ``replace``, which fail on
  release 1.3, where the list kept one pick a cycle and took back one pair a cycle. A
  replacement of a part of the second pick's pair then went on as an unmatched single,
  and a second take-back in a cycle was dropped, so the link kept a muon's SL3 track twice
  or lost it.
* A part replaced in a held pair keeps the pair's replace flag (section *Segment
  sorter*). Reason: the testbench case ``replace``, which fails on release 1.3, where a
  pair taken back by its SL3 part's replacement left again with replace clear after its
  SL1 part was replaced while it was held, so the link kept the muon twice.
* An unmatched SL3 replacement is released at once as a single and takes no part in the
  pairing (section *Correlator input stage*). Reason: the testbench case ``replace``,
  which fails on release 1.2, where such a replacement paired with the SL1 triplet of its
  muon, lost its replace flag in the pair, and the link received the SL3 track twice. A
  held single whose replacement arrives in a phase-2 cycle now sits out that pick, so
  that the replacement always finds it and whether it is unmatched is known early in the
  cycle; on release 1.2 the single was sent and its replacement followed as a second
  segment of the same track (case ``replace``).
* A late-hold release is completed with its own address, taken from the release
  pipeline, and its write-list slot is held from the choice until the word enters the
  sorter (sections *Late hold*, *Write list*). Reason: the testbench case ``bc0_step``,
  which fails on release 1.1, where a ``hit_bc0`` out of step right after a release choice
  sent an SL1 single of bin 3 with the row and bin of a look-up's address.
* ``seg_data`` takes the asynchronous core reset, as ``seg_valid`` and ``seg_first`` do
  (section *Segment sorter*). Reason: the testbench case ``core_reset``, which fails on
  release 1.1, where ``seg_data`` kept its segment after ``rst_n`` fell.

The testbench, the equivalence proofs and both levels' sign-off ran again on the changed RTL
in run r22, and after the three changes that followed in run r25. On the RTL with the sent
list's second lane and the kept replace flag the testbench ran in run r27, and both levels'
sign-off in run r29, where both give SIGNOFF PASS but one of the routed top's scan chains did
not trace. The flow that mends the chain (run r30) has not yet given a finished layout of
this top, so it is not released.

Clock
~~~~~

The clock budget from the ``clk`` pin is 5.1 ns to every flop and SRAM clock pin with
0.7 ns skew. The partition's own tree puts its flops about 1.6 to 1.7 ns behind its clock pin
at the slow corner (1.697 ns in run r08, 1.607 ns in run r14, 1.629 ns in run r21), with every SRAM clock pin within 0.3 ns of its capture registers.

At the top the clock is drawn from the ``clk`` pin to a tap in each region, and the tree
builder only clusters the registers and clock gates under each tap. A root buffer at the
pin drives a launch buffer beside it for each drawn run, and every run has a buffer at
least every 800 um:

* a trunk to each partition, along the middle of the south band to the channel east of
  the partition and up the channel to its clock pin;
* a rise in the channel nearest the pin to the median row of the north band's registers,
  and an H-tree that halves their span three times, to eight taps 740 um apart;
* a run along the south band to each group of its registers (the hit ports under each
  partition, the crossing counter), groups being more than 300 um apart.

Each register and clock gate goes to the nearest tap of its band. The gates stay sinks of
their tap, so the builder levels each gated branch with the rest of that tap's tree. A gate
whose registers and itself span more than 1,500 um is the exception. The correlator's
boundary, relay and arrival gates clock registers across up to 3.1 mm of the band, and a
seam gate stood 2.4 mm from its registers, so their own trees take up to 2 ns. Under a tap
the builder delayed the whole tap to level such a gate, up to 4.4 ns against 2.9 to 3.5 ns
for the other taps. Each wide gate is therefore moved to its register nearest the middle of
their box and gets a run of its own from the hub of the H-tree, through feed buffers of at
most eight loads, and is padded like a tap. The sorter's entry gates, which span about
1 mm, stay under their taps: with runs of their own their clock came 0.74 ns ahead of their
registers, and their enable paths could not meet it. The
fabric clock ``hclk`` gets its own tree in the same build. Each late-hold SRAM's clock pin
has a buffer fed at the level above its capture registers' clock gate, behind a chain of
pad buffers that brings it nearest their mean arrival without passing it, since an SRAM
clocked ahead of its capture registers leaves more time to its read path and more margin
to its input hold. The chain's first buffer stands beside the driver of that level, so
that the gate's own clock input sees one short branch.

Every tap, wide gate and trunk is then padded at its root until its mean latency at the
slow corner equals the latest one that has no pads. A partition's latency is its pin's arrival plus the partition's own
mean latency, which the flow reads from the partition's final report, timed on the
extraction that sign-off uses. Pads stand in a row beside the root, since a stack of them
at one point was spread by legalization and came out up to 0.3 ns late. The last two pads
of each branch then take the sizes that bring it nearest the target, which levels the
branches to about 0.04 ns instead of one pad (0.12 ns). The balance runs after the build
on placement estimates, again at global routing and a last time in the ECO stage on the
routed layout's extraction, where it only adds pads.

We draw the long runs because the builder's own were not stable. Over the whole top, in
run r19, it made 23 to 27 levels where run r15 had made 14 to 18 with the same settings.
The registers' count, spread and wire values were the same in both runs. The extra levels
were the builder's wire repeaters (10.3 a path against 3.8) and delay buffers (2.9
against 1.1) on runs of its own across the 6.2 mm bands. In run r15 it had joined far
clusters in twos to fours, which it reported for that run alone. The drawn runs depend
on the outline, the partitions' places and the median row of the north band, which the
placement does not move. The builder's trees span one tap's share of the band (740 x
363 um), where it needs no long runs, and the padding measures every branch again. With
this structure the top's registers are 18 to 29 levels deep, with 0.3 repeaters and 0.2
delay buffers a path of the builder's own (run r21).

Spare cells
-----------

Release 1.0 had no spare cells, so a fix after tape-out would have needed every mask again.
Both levels now carry islands of spare cells among the logic of each region, so that a
small register or control change can be made in the metal layers alone.

Island
~~~~~~

An island holds the mix below, 13 cells, or 16 with its three tie cells, in 240 um2. The flops are the
scan twin of the design's own flop, with the same asynchronous reset, so that a changed
register behaves like its neighbours and keeps its scan coverage.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - 2-input NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
   * - inverter, buffer
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 2 each
   * - tie low
     - ``sg13g2_tielo``
     - 3

A late fix in this design is most often a missed condition or a wrong bit in one block,
which takes a few gates and one or two flops in one region. One island covers such a fix:
with a multiplexer or an AOI21 in front of a spare flop a register can gain a load enable
or a clear, and the NAND, NOR and inverters rebuild a decode term.

Count and spacing
~~~~~~~~~~~~~~~~~

Each region takes islands for 1% of its cells, rounded to whole islands and at least one:

``islands = max(1, round(0.01 * cells / 13))``

A region counts the cells that its instance names match and every gate whose output reaches
them before it reaches another region's cell or any register, because synthesis leaves the
gates without hierarchical names. At 1% a region of 1,300 cells gets one island, enough for
one such fix, and the largest regions of 10,000 to 13,000 cells get 8 to 10, so that a fix in
any part of them finds an island nearby. The spares then take 0.7% of the partition's cell
area and 1.0% of the top's, which the partition's column and bands hold within their
utilization targets.

The islands of a region stand among its cells. Its cells are split into equal groups along
x and an island is placed on the middle cell of each group, so that islands are spaced like
the region's own cells and never land on a macro or in a keep-out. The history store has one
island in each SRAM band among the capture registers, beside the SRAM's pins, and the other
four among its flags in the column, about 170 um apart. On the top, the correlator's, late
hold's and sorter's islands stand 80 to 1,200 um apart along the north band, following their
logic.

.. list-table:: Partition regions at placement
   :header-rows: 1

   * - region
     - instances
     - cells
     - islands
     - spare area
   * - hit input
     - ``u_hit_input``
     - 149
     - 1
     - 240 um2
   * - solver lanes 0, 1, 2
     - ``g_lane[0]``, ``g_lane[1]``, ``g_lane[2]``
     - 1,535, 1,607, 1,513
     - 1 each
     - 240 um2 each
   * - beta fitter
     - ``u_beta_fitter``
     - 1,555
     - 1
     - 240 um2
   * - ghost arbiter
     - ``u_ghost_arbiter``
     - 1,883
     - 1
     - 240 um2
   * - history store
     - ``u_hit_store``
     - 10,854
     - 8
     - 1,916 um2
   * - partition
     -
     -
     - 14
     - 3,353 um2, 0.74% of the routed partition's cell area

.. list-table:: Top regions at placement
   :header-rows: 1

   * - region
     - instances
     - cells
     - islands
     - spare area
   * - register file
     - ``u_register_file``
     - 6,868
     - 5
     - 1,198 um2
   * - AHB slave
     - ``u_ahb_slave``
     - 111
     - 1
     - 240 um2
   * - correlator
     - ``u_correlator``
     - 10,859
     - 8
     - 1,916 um2
   * - late hold
     - ``g_late_hold[*]``
     - 9,732
     - 7
     - 1,677 um2
   * - sorter
     - ``u_sorter``
     - 13,424
     - 10
     - 2,395 um2
   * - hit ports, south band
     - ``g_hit_port[*]``
     - 687
     - 1
     - 240 um2
   * - top
     -
     -
     - 32
     - 7,664 um2, 1.02% of the top's cell area after the clock tree

The spares are added in the layout, so the synthesized netlists and their locked cell limits
do not change. The routed partition holds 27,288 cells against 27,136 without spares.

Connections
~~~~~~~~~~~

* Spare flops have their clock pin on the region's clock net before the tree is built, the
  ``clk`` port's net, so that the tree builder gives them leaves like every other flop. The
  AHB slave's island is on ``hclk`` and ``hresetn`` like the slave itself.
* The reset pin goes on the reset net that most of the region's flops use. Flops without a
  reset have the pin tied high, and those nets do not count.
* The scan enable is on ``scan_en``, the data pin is tied low, and the output drives only the
  next scan data pin.
* Gate inputs are tied low and gate outputs are left open. A tie cell drives at most 8
  inputs, the kit's fan-out limit.
* Spare gates and tie cells are set dont_touch once they are wired, so that no repair,
  resizing or removal of constant drivers touches them. Spare flops are not, since the tree
  builder stops on a flop that it may not touch.
* Every spare instance and net is named ``spare_<region>_<island>_<kind><n>`` (tie nets
  ``..._low<n>``, flop outputs ``..._flop<n>_Q``). The frozen check of a later fix
  accepts the spares by ``except = ["spare*"]``.

A fix takes its cells from the nearest island, takes their inputs off the tie cells and
wires them in metal. A spare flop that a fix uses keeps its place on the scan chain, and its
data pin takes the fix's logic instead of the tie.

Scan chains
~~~~~~~~~~~

The spares are created after the first global placement and before the chains are
stitched, so the stitching orders the spare flops along its serpentine with every other
flop. The partition's four chains hold 938, 938, 938 and 939 flops (931 to 932 without
spares), and the top's eight chains 2,577 to 2,579, of which 701 or 702 are the top's own.
Chain 0 takes the 75 ``hclk`` flops (the slave's 73 and its island's 2) behind the lockup
latch.

Stages and checks
~~~~~~~~~~~~~~~~~

Every stage from placement to the final report compares the spares at its end with those at
its start, and stops if a spare is gone, a spare gate or tie cell has another cell or has
lost its dont_touch, a spare flop has lost its scan pins, or, once the tree is built, a
spare flop is not on a leaf of it. Each stage's report gives the islands, flops, gates, tie
cells and area by region. The final stage writes the list of every spare with its cell, its
place in um and its region (``build/LEVEL/final.spares.rpt``), which the hand-off carries.

The spares are seen by these checks:

* sign-off's structure, equivalence (``equiv`` and ``rtl``) and LVS checks, on the routed
  netlist and GDS;
* the proof of the placed partition (``make part-equiv``), where the spare flops are
  registers without a match in the RTL that no output observes;
* scan shift of the placed partition, the placed top and the routed top;
* the floorplan check (``make part-check``), which counts the spare flops on the chains and
  their area in the column and bands.

The four-state start and the top's proof (``make top-equiv``) run on the synthesized
netlists and do not see the spares. No ``[[allow]]`` entry is needed for them at either
level, since the spare gates drive nothing and the structure check finds no constant output
or unread input among them.
