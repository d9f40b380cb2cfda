==========================
maracaibo-rc design review
==========================

The plan was reviewed before any design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every fault below was shown with a failing case, and the plan
was fixed before the specification was written. The last column names the bench run, script or
sign-off check that covers the fix. Bench runs are those of the maracaibo-rc specification,
section Verification.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Gapless frames with base QP 30 then 36 and new weights. The last Cr block of frame f is
       still in the lanes about 140 cycles after frame f+1's first beat, so any single switch
       point quantizes part of a frame at the wrong QP, reads the wrong history bank, or misses
       the next drain (latency up to 666 cycles).
     - high
     - Frame-boundary hold. A frame's first beat waits until the previous frame's last decision
       has left, and every per-frame value changes at that point.
     - ``frames``: lane sums and decisions equal the model, latency at most 170.
   * - DR-2
     - The first decision after reset reads a history word that was never written. RTL gives X,
       and a gate simulation from random memory gives a different ratio on each start. The same
       happens after 34 to 68 rows and for one-row frames whose counts return late.
     - high
     - Written-row count per bank, cleared by reset, size change and ``hist_reset``. Ratio 1.0
       beyond it. Each word is written once, when its count is booked.
     - Sign-off gate simulation from random and all-ones starts. ``history``, ``core_reset``.
   * - DR-3
     - A hand-built trunk with about 80 ICGs of unequal load. An ICGx4 at SS takes 37 ps at
       11.5 fF and 81 ps at 46 fF, so gated branches differ by 45 ps before any wire mismatch,
       and the kit's own record of such a tree shows 84 ps of skew.
     - high
     - No hand trunk. The tool builds the tree from the pin through the gates, ICG loads are
       bounded, and the SRAM clock pins join the register tree.
     - Own insertion and skew script on the routed database at SS and FF (350 ps, 80 ps).
       Sign-off port skew.
   * - DR-4
     - A drain before every block of the last CTU. After a 32x32 block, a last CTU of 8x8 TUs
       stalls 480 + 16 x 24 = 864 cycles, 22% of a 4-CTU row. ``s_coef_tready`` also depended on
       TUSER within the cycle, leaving 161 ps from pin to pin.
     - medium
     - Drain only at the last beat of each Cb block of the row's last CTU, with a registered
       ``s_coef_tready`` and a fixed threshold of unread beats (134, and 137 since the holding
       register of DR-14 takes two beats more). At most 384 stall cycles a row.
     - ``drain``: stall at most 384 a row, latency at most 170. Sign-off timing shows no path
       from ``s_coef_tuser`` to ``s_coef_tready``.
   * - DR-5
     - ``m_dec_ready`` low for 2.5 row times on a one-CTU-wide frame. The lanes run on and
       overwrite row r+1's sums, so a decision is lost.
     - medium
     - One-row hold register per lane. The drain also waits until the controller has room.
     - ``backpressure``: one decision per row, in order, equal to the model, and the input
       stalls.
   * - DR-6
     - Base QP 50. Lanes +1 to +3 clip to QP 51 and tie, and the tie rule issues +3, which is
       QP 53 and wraps to QP 1 downstream. Base QP 0 or 1 asks for negative QPs.
     - medium
     - The decision carries the clipped offset, so lanes with one QP form one candidate.
     - Model unit tests and ``frames`` at base QP 0, 1, 49, 50 and 51.
   * - DR-7
     - A ring write or ``ring_rst_n`` lands after the core has seen the request but before it
       has copied the set, so the core loads a mix of old, new and reset values. ``rst_n`` alone
       returns the core to defaults while the ring still holds the programmed set.
     - medium
     - Holding register that is frozen for the whole handshake. Four-phase handshake. After
       ``rst_n`` the core asks for a full copy and holds ``s_cmd_ready`` low until it arrives.
     - ``reset_sweep``: the core holds the whole old or the whole new set in every case.
   * - DR-8
     - Rows 40 and 41 are decided, ``rst_n`` pulses, and their counts arrive after it, one in
       the first cycle. Untagged, they are booked as rows 0 and 1 of the next frame, or every
       later count is off by one.
     - medium
     - Decisions carry row and parity, counts echo them, and unmatched counts are dropped.
     - ``core_reset``, ``counts``: fullness and later decisions equal the model.
   * - DR-9
     - With the platform's 2 um halo, a 15 um channel between SRAMs leaves 11 um of rows, under
       the 14 um that a tap row needs, and the read-data flops and SRAM hold buffers land there.
     - medium
     - 20 um channels. A0 and B0 flush with the west edge.
     - Own floorplan check in CI: every row segment beside a macro is at least 14 um and holds
       taps. Sign-off placement.
   * - DR-10
     - With the clock pin over a corner SRAM, the first buffer is 44 um away. Pin to the farthest
       gate, one ICG (52 to 81 ps) and OCV come to about 350 to 380 ps.
     - medium
     - Root buffer in buffer A's channel near the corner, M5 clock wires, bounded ICG loads,
       SLVT allowed on clock cells, a budget per segment with 30 ps in reserve.
     - Own insertion script after clock tree synthesis and on the routed database at SS.
   * - DR-11
     - At SS 100 C, 50,000 cells at the 32% SLVT limit leak about 1.3 mW. With 8% of flops
       ungated and the upper tree running, idle is about 2.1 mW against 12 to 15 mW at full
       load, 14 to 18%. At TT the miss would not show.
     - medium
     - Every power figure at SS 100 C. SLVT only where a path needs it, leakage recovered from
       slack, gating aimed at 96%.
     - Own power script for idle, 4K30 and full load at SS with each run's activity (at most
       15% and 35%).
   * - DR-12
     - A 32x32 CTU followed by a CTU of 4x4 blocks leaves 64 finished blocks unread. A 16-entry
       descriptor queue stalls the input 384 cycles in mid-row.
     - medium
     - 65-entry queue, derived in the specification.
     - ``drain`` with alternating 32x32 and all-4x4 CTUs: ``s_coef_tready`` drops only in a
       row's last CTU or at a frame start.
   * - S-1
     - ``s_cmd_ready`` formed from inputs in the same cycle. 470 ps in and 470 ps out leave
       nothing for logic.
     - low
     - Every port comes from a register beside its pin.
     - Sign-off port budgets.
   * - S-2
     - A gated stage keeps a stale valid bit through reset, because its clock is off.
     - low
     - Clock-gate enables include the reset. Valid bits clear when a stage empties.
     - Own four-state reset simulation. Sign-off gate simulation.
   * - S-3
     - Flat synthesis merges the lanes' equal input registers into one flop group that drives
       twelve quantizers across the die, after a 218 ps SRAM access.
     - low
     - Each lane's input register also holds the lane's own shift, so no two lanes hold equal
       contents. Synthesis keeps the module hierarchy as well.
     - Sign-off timing of the spine-to-lane paths.
   * - S-4
     - SRAM hold buffers (about five per input) and scan add about 10% after synthesis, so a
       lane count chosen on the synthesized count overshoots.
     - low
     - ``LANES`` is chosen on the placed count.
     - First synthesis and placement record in the run table.
   * - S-5
     - The platform's SRAM model ORs each write into the old word, so simulation disagrees
       with the model after the first rewrite. A scan pattern could write an array.
     - low
     - A corrected SRAM model with the same ports, named in the sign-off configuration.
       ``ce_in`` is held low while ``scan_en`` is high.
     - Every bench run. Own scan shift simulation.
   * - S-6
     - The final block's reads wait for a write to the same SRAM and break the latency budget.
     - low
     - The rows of a group alternate between the buffer's two SRAMs.
     - ``drain``, ``workload``: latency at most 170.
   * - S-7
     - ``F`` runs below 0 after a row far under target, or above the buffer size.
     - low
     - ``F`` is clamped to 0 and to ``B16`` at every update.
     - Model unit tests. ``backpressure`` with a small buffer.
   * - S-8
     - A count and a decision meet in one cycle, and the order of their updates is undefined.
     - low
     - Snapshot rule, and both terms added and clamped once.
     - ``counts``.
   * - S-9
     - Ring bytes arrive during ``ring_rst_n``, and the tail of a cut packet is parsed as a new
       packet.
     - low
     - The node ignores its input in reset and frames a packet only after an idle cycle.
     - ``ring``, ``reset_sweep``.
   * - S-10
     - The last row of a 2160-line frame is half high but gets a full row target.
     - low
     - ``T = (row_target * k) >> 2`` for a last row of k quarter rows.
     - ``frames`` with last rows of 3, 2 and 1 quarters.
   * - S-11
     - The reverse diagonal scan is defined only for 4x4 blocks.
     - low
     - The same scan orders the groups of every block size, in the model and in the RTL.
     - Model unit tests. Lane sums in ``drain`` and ``workload``, which use every block size.
   * - S-12
     - An all-zero row leaves an undefined ratio for the next frame.
     - low
     - Defined by the count rules, with ratio 1.0 for a zero estimate (second review, case 6).
     - ``history``.

Second plan review
==================

A second pass over the plan found six cases in the rules for decisions and counts. They were
settled in the specification before the RTL was written, and their tests are in the bench runs
named below. Whether those runs pass is recorded in the bench results, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 40 22

   * - Case
     - Failing case
     - Handling in the specification
     - Bench run
   * - 1
     - At 4K120 the coder needs about 130,000 cycles a row while rows end about 92,500 cycles
       apart, so rows are decided but not yet counted, and the virtual buffer had no rule for
       them.
     - The chosen corrected estimate is booked into ``F`` at the decision and replaced by the
       actual bits when the count arrives. The snapshot rule defines which counts a decision
       includes when both meet.
     - ``history`` (counts 20 rows late), ``counts`` (count and decision in one cycle)
   * - 2
     - Outstanding decisions were unbounded, but each needs a stored estimate. One 4K frame at
       full rate leaves about twenty rows outstanding.
     - A table of 32 tagged entries. The row-end drain also waits for a free entry.
     - ``history`` (counts 20 rows late), ``backpressure``
   * - 3
     - After a core reset alone, the rest of the old frame was taken as the new frame, because
       the source may not withdraw a beat.
     - ``frame_first`` marker in TUSER. After a reset, beats are discarded up to the marker, and
       the marked beat is held until its frame command has arrived.
     - ``core_reset``
   * - 4
     - A count from before a core reset could match a new decision.
     - Epoch bit in the tag, taken from the frame command. The encoder toggles it after every
       core reset.
     - ``core_reset``, ``counts``
   * - 5
     - After a frame-size change, a late count made a cleared history word valid again.
     - At a history clear, every outstanding decision is excluded from the history. Its count
       still updates ``F``.
     - ``frames`` (size changes with late counts), ``history``
   * - 6
     - A row with a zero estimate stored a correction of almost 4.0.
     - The ratio is 1.0 (0x4000) whenever the stored estimate is zero, in the model and the
       RTL.
     - ``history`` (a zero row followed by a busy one)

Review of the region clock gates
================================

The region gates added after the first full pass were reviewed against the requirements in the
same way, by working cases through the revised clocking cycle by cycle. Each fault below was
shown with a failing case and fixed in the specification before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - 4K30 rate. A block's descriptor is queued and no beat is held for about six cycles, so
       the ingest region is closed. The lanes region opens and pops the descriptor, but the
       read pointer sits in the ingest and never moves, so the block is read twice and counted
       twice in the row sum. A drain release or a frame start written into the closed ingest
       never lands, and the input stays stopped.
     - high
     - Every state bit sits in the region that changes it. The read pointer, head entry and
       buffer releases move into the reader, and queue fill, queued work and buffer state are
       compared across the boundary without a register. Stall releases and the frame-start
       request are levels, acknowledged by the region that takes them.
     - ``rate4k30`` with mixed block sizes: lane sums and decisions equal the model. Bench cases
       with a drain, a frame hold and a room stall released while the ingest gate is closed.
   * - DR-14
     - The control region is closed with ``s_bits_ready`` high. Count A lands in the pin
       register at edge c, the enable flop is set at c + 1 and the first gated edge is c + 2,
       so count B, offered at c + 1, overwrites A. After ``rst_n`` the first two coefficient
       beats collide in the same way.
     - high
     - Every input pin register becomes a holding register on the root clock, whose ready is a
       register formed from its own valid bits. The coefficient link has two entries and keeps
       one beat a cycle. A held entry opens its region, and so does a transfer at the pin.
     - Bench cases with back-to-back counts, commands and beats in the cycle a gate closes and
       in the first cycle after each reset: nothing lost or duplicated, equal to the model.
   * - DR-15
     - Enable flops placed beside their gates are clocked about 200 ps ahead of the leaves. The
       skew over every flop reads 150 to 200 ps, and the open logic that feeds them from leaf
       flops loses the same 200 ps.
     - high
     - The enable flops are ungated leaves of the root clock, balanced with the other leaves.
       Only the wire from each flop to its gate crosses to the early clock, about 680 ps at SS.
     - Own skew script over every flop and SRAM clock pin at SS and FF. Clock-gating setup
       check at each region gate in sign-off timing.
   * - DR-16
     - Reading each block as it finishes costs about 32 cycles of lanes clock per block (wake,
       read latency, pipeline tail, hold-off). At 4K30 the lanes stay open 26% of the time on a
       CTU of 12 blocks and 88% on an all-4x4 CTU, against about 24% that the 35% limit allows.
     - high
     - The reader starts a burst at 384 queued beats, at a finished CTU or in the row's last
       CTU, and then reads back to back until the queue is empty. The threshold is derived in
       the specification so that the drain bound and the queue size hold.
     - ``rate4k30`` with 8x8 and 4x4 blocks in its mix, own power script. ``workload``
       throughput at least 1.9 and latency at most 170, ``drain`` stall at most 384 a row.

Review of the region-gate specification
=======================================

The specification of the region gates departs from the plan in six places: ``rc_history`` stays
on the root clock, a transfer at a pin (and the frame-start request and a lane's row end) opens
its region in the same cycle, the reader takes every block at once in a row's last CTU, the
command holding register is the pending command, the crossing's request side stays on the root
clock, and lane sums and buffer claims use toggle pairs. The changed sections were read once more
against the requirements alone, without the RTL or the plan. No fault was shown in the gate
timing, the reset lengths, the latency and drain bounds, throughput, the clock-gating setup check
or scan shift. The faults below were shown by working cases by hand, and none was simulated.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The power section called 32% SLVT a budget, but 50,000 cells at 32% SLVT leak about
       1.3 mW at SS 100 C, above the whole idle budget of 1.03 mW, and would put 4K30 at about
       44% of full load.
     - medium
     - The 32% is stated as the customer's cap only. The leakage budget is derived from the first
       full pass (about 0.7 mW, SLVT on at most a tenth of the cells), and leakage is recovered
       by Vt swap on slack.
     - Own SLVT share script and own power script at SS 100 C.
   * - DR-18
     - In a row's last CTU the reader starts once per block, so the claim that a CTU costs
       about two burst starts whatever its mix fails there. With an all-4x4 last CTU at width 4
       the lanes run 36% of the time, 3.16 mW by the specification's own pessimistic model.
     - medium
     - The 4K30 derivation gives the last-CTU cost per block mix and a second estimate from run
       B's split of data and tree power (at most about 2.1 mW, 30%). The last-CTU rule is kept,
       because it holds the drain stall at 384, and is reworked only if the measured 4K30 ratio
       misses.
     - ``rate4k30`` with 8x8 and 4x4 blocks in its mix, own power script.
   * - DR-19
     - A core reset cuts a configuration request. With 15 quiet cycles after the reset, the
       core could raise a new request before the stale acknowledge of the old one reached it,
       take that acknowledge as the answer, and reload the status while the ring copied it.
     - low
     - No change. The RTL keeps the request low for 31 cycles (29 ns) after the reset ends. A
       stale acknowledge rises at most three ring cycles after the last ring edge that saw the
       request, and reaches the core two cycles later, before the quiet time ends, so the core
       waits for it to fall. The specification now gives 31 cycles.
     - ``reset_sweep`` (both resets across every cycle of a transfer).
   * - DR-20
     - The drain text let the unread count settle at 136, but with ``s_coef_tready`` low for
       one more cycle it can settle at 137, one above the interface's figure.
     - low
     - The latency budget holds at 137 too (164 cycles against 170). The bench measures the
       stall and the latency directly.
     - ``drain`` (stall at most 384 a row), ``workload`` (latency at most 170).
   * - DR-21
     - The lanes' hold-off was justified as twice the pipeline depth, but the depth from the
       pair register to the hold register is 14 stages, so 16 edges leave a margin of 2. The
       lane stages' valid bits do not open the region, so a deeper lane would strand a row's
       sums in a closed region and the frame hold would then wait for ever.
     - low
     - The specification states the depth and the margin, and that a deeper lane needs a
       longer hold-off. The RTL is unchanged.
     - Every bench run compares lane sums with the model.
   * - DR-22
     - A count that arrives in the cycle after its decision's transfer would match the new
       entry if the entry were written at the transfer edge, though the interface drops it.
     - low
     - The entry is written one edge after the transfer, as the RTL does, and the specification
       says so.
     - ``counts``.

Review of metal ECO 1
=====================

Metal ECO 1 (release 1.2) adds the ratio floor and the metal revision of ``ID`` to release 1.1
with spare cells and signal wiring alone. Its plan was read against the requirements, with the
released design as facts, and worked through count 0, counts at E/64 and E/4, E = 1, E = 0, the
held write, excluded entries, a frame start that clears a bank while a divide is in flight,
resets and shift. Both functions came out right in every case worked. Three faults in the way the
change was to be made were found, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1-1
     - The patched RTL through the base's synthesis script maps the zero detect to ``AND4x2``,
       the write multiplexer to ``AO21x1`` and the ID decode to ``OA21x2``, ``AO32x1`` and
       ``OR3x1``, partly in LVT. The spare groups hold seven RVT masters only, so a lookup of
       the nearest spare of each synthesized master finds nothing for most of the cone.
     - medium
     - The change is a hand-written gate list in the spare masters (``eco/eco1_gates.tcl``). A
       NAND2 or NOR2 may also be an OAI22 or AOI22 with paired or crossed inputs. The
       resynthesized patched RTL serves only as the reference for equivalence.
     - ``signoff`` ``equiv`` and ``rtl`` of the ECO netlist against the patched RTL, and
       ``frozen`` with no cell added, removed, resized or moved (r16, r17).
   * - ECO1-2
     - The zero detect drives twelve NOR2 inputs in several groups, about 27 fF. A spare
       ``NOR2x1`` gives about 380 ps of transition at SS on all twelve loads, against the limit
       of 320 ps.
     - low
     - A spare ``BUFx4`` drives the zero detect (about 91 ps at that load), and the timing
       budget counts four gate levels.
     - ``signoff`` ``electrical`` and ``slack`` on the ECO database at SS and FF (r16, r17).
   * - ECO1-3
     - The hold ECO of release 1.1 destroyed the wires of 64 nets, and ``frozen`` counted 88
       rerouted, so the router also rewires nets that it was not given, possibly clock wires.
       With 4 ps of hold and 10 ps of setup above the goals, a moved neighbour can fall under a
       goal, and only spares are left to mend it. The ``clock_tree`` item compares cells,
       places and sinks, not wires.
     - low
     - The ECO compares hold at FF endpoint by endpoint and the clock report with the base's,
       and fails on any endpoint under the hold goal (``make eco1_compare``). Routing with the
       other wires held as special nets stays the fallback.
     - ECO run record: endpoint comparison, insertion and skew before and after, nets rerouted
       against nets touched (r16, r17). In r16, 11 clock root nets that the ECO did not touch
       were reshaped, and insertion moved by 0.1 ps at most.

Review of release 2.0
=====================

Release 2.0 is a new base with the function of release 1.2, laid out once and signed off at two
speed grades. Its plan was read against the requirements, with the released design as facts. The
port shares at 870 ps and at 833 ps, the SRAM power scaled by the clock, the derated SRAM read
path, the outstanding table at 4K120, the wait at the crossing, IR drop and the room in the
outline came out sound. The other cases were worked at 833 ps, the first plan's fast period, and
R2-4 moved the fast grade to 870 ps. Five faults were shown, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Retiming was allowed 15 more cycles, from the bench's worst latency of 155 cycles (r17).
       The worst case of the latency table is 163 cycles (136 unread beats, the reader's
       start, statistics and choice), and no bench row reaches it. A base with 15 added cycles
       passes the bench at 170 and still takes 178 cycles on a row whose final Cr block meets an
       idle reader.
     - high
     - At most 7 added cycles, the margin of the latency table, and each one is entered in that
       table.
     - A directed run of the 136-beat case with an idle reader on the probe top
       (``make gate_probe``), which prints its worst latency and fails above 170 cycles. It
       measures 154 cycles for that case and 155 for the drain row, the bench's worst. The 163
       of the latency table is a sum of stage budgets. Release 2.0 adds no cycle (r18).
   * - R2-2
     - The reader's hold-off of 15 in a 4-bit counter gives 16 edges for the 14 stages from the
       pair register to the hold register, and the lane stages' valid bits do not open the lanes
       region. With three lane stages added, the region closes with a row in flight. In a frame's
       last row nothing opens it again, and the block hangs until a reset.
     - high
     - A retimed spine or lane changes the hold-off, the counter width, the drain threshold and
       the latency table with it. Release 2.0 met 870 ps without a retimed unit (r18), so the
       hold-off stays at 15 in a 4-bit counter.
     - The probe top's lanes item aimed at the region's closing edge at the final depth
       (``make gate_probe``). The bench runs that end frames, where a row left in the lanes stops
       the next frame.
   * - R2-3
     - One layout serves both grades, so leakage is the same at both, and full load is lower at
       941 ps. Idle power is then the larger share of full load at 941 ps, so the idle limit binds
       there and not at the fast grade. With the leakage swap undone on the critical cones and
       10% of the cells SLVT, at six times the leakage of LVT, idle reads about 15.5% of full
       load at 941 ps and 14.4% at 833 ps.
     - high
     - SLVT is budgeted against the 941 ps grade from the trial database's own leakage, and the
       idle check at 941 ps runs before SLVT is committed. The idle and 4K30 ratios are checked
       at both grades.
     - Own power-ratio checks at both grades on the final database: idle 9.2% at 941 ps and
       8.8% at 870 ps, 412 SLVT cells (r21). The trial records give the leakage for each
       thousand SLVT cells (r18) and the idle check at 941 ps before the budget (r19).
   * - R2-4
     - The interface fixes the controller's cycles exactly (``F`` at t + 3, the history word at
       t + 19), so its paths cannot take a register. At 833 ps the ratio multiplier, +20.8 ps on
       LVT at 941 ps, must become about 97 ps faster, twice the 5% threshold for retiming. The
       path from the count pin to the control region's enable opens the region in the same cycle
       and loses 60 ps as well.
     - medium
     - The fast grade is 870 ps, where the multiplier needs about 60 ps. The controller is
       rebalanced inside its phases, the count pin's path is shortened in logic, and SLVT goes to
       these cones first. The trial placed at +5.9 ps at 870 ps with no RTL change, and the count
       pin's path had more than 60 ps, so SLVT by the speed swap closed it.
     - The trial run's record at 870 ps with the worst paths by unit (r18). ``signoff``
       ``slack`` at both grades: +59.7 ps at 941 ps and +20.0 ps at 870 ps (r21).
   * - R2-5
     - A spare flop on a region clock breaks the flow's own rules. A dont_touch flop stops the
       tree builder, a plain flop fails the scan-readiness check in CI, and a flop on no chain
       breaks full scan once an ECO uses it. The groups must be on the clock before the tree but
       are sized by a density that includes the buffers added later, and a group beside the ring
       node would get a ``clk`` flop that cannot serve a ``ring_clk`` register.
     - medium
     - Spare flops are ``SDFH`` cells on chains of their own clock with SE on ``scan_en``,
       clocked before the tree and made dont_touch after it. Groups beside the ring node get
       ``ring_clk`` flops, and every group is sized from the final database of the previous run.
     - The floorplan and spare check with its bad-input runs. Scan shift through every chain.
       ``signoff`` ``constrained`` clean (r21). r20 showed that a group's clock chosen before
       legalization can be wrong, so the clock is now joined after it.

Release 2.1
===========

Release 2.1 keeps the layout of 2.0 and mends one fault of its bench, which r20 and r21 showed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1-1
     - The reset sweep moved each event over a fixed 64 core cycles after a core reset (80 for
       the ring write), while the first configuration transfer after that reset is set mostly by
       ``ring_clk``. At 941 ps two trials of the ring-reset sweep landed after the transfer, and
       at 870 ps none did, so the fast grade failed the bench, gatesim, coverage and mutants.
       The core-reset sweep, 0 to 63 cycles, also fell short of the transfer at its slowest
       alignment, 70 cycles at 941 ps and 73 at 870 ps.
     - high
     - The specification gives the transfer's length at the slowest alignment (38 ``clk`` and
       3 ``ring_clk`` cycles) and the windows derived from it. Every sweep covers its window in
       time, 20 ns past the copy, and the ring write can come after the core reset.
     - ``reset_sweep`` at both grades on the RTL and both netlists, with the outcome counts in
       the log (r22, r23). The bound itself rests on reading the RTL (README, Open items).
