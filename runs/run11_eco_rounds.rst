Run 11: ECO rounds on extracted parasitics
==========================================

``make signoff`` on a clean clone of commit ``d6512a4``, with ``build/``
linked to an empty folder, from synthesis to the ECO's GDS, then ``signoff
run --record``, the clock and lane reports, the scan flush, the reset check
and their fault cases. It took 2 h 02 min (13:40 to 15:42 UTC): detailed
routing of the base ended at about 14:25, the three ECO rounds took 45 min
and sign-off 14 min. No stage was run by hand and the clone was not changed
during the run.

Sign-off::

    FAIL  electrical   19 of 21 items passed
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row
                 kulan_ddrc:electrical:slew/func/slow_1p08V_125C: remove the row
            fail pending/slew/shift/slow_1p08V_125C: nothing fails under the pending row ...
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
    SIGNOFF FAIL kulan_ddrc (not signed off): 27 passed; failed: slack, electrical

Every timing and electrical item passed: the three failed items are the
pending rows of run 10, which nothing fails under any more, and which
sign-off asks to remove. The pending list was then emptied, and run 12 is
the closing run on that commit. The clock and lane reports, the scan flush,
the reset check and all four fault cases gave the results required;
``make signoff`` ended with an error only because sign-off did.

Setup and slew: the cause
-------------------------

Run 10's ECO repaired once, on the extraction of the routed base, and then
routed its changes. Its repair buffers and the nets that it rerouted had no
parasitics while it repaired (``EST-0027``), so its own timing read 0.10 ns
of slack on the endpoint where sign-off then read -0.119 ns. The same held
for the two slew pins, both on nets that the ECO had rerouted.

Two trials on run 10's database, before this run:

- A second round on the ECO's result, read with the extraction of that
  result, claimed +0.022 ns in its own timing; sign-off read -0.0805 ns
  (3 endpoints, the same two ``sg13g2_nand3_1`` gates of 70.5 and 85 fF)
  and one slew pin (the lane flop's D, 2.577 ns against 2.507, driven by an
  ``o21ai_1`` over 269 um). Nets that a round changes still carry no
  parasitics inside that round.
- A round that upsized 393 drive-1 gates on every net over 250 um and
  buffered 191 gates without a drive-2 twin rerouted 2,516 nets. A 578 um
  net of the line unit came back with 335 fF in place of 111, and sign-off
  read -0.507 ns of setup at 28 endpoints and 301.9 fF against 300 at a
  ``u_line/capture_data`` output. Rules over many nets are harmful here,
  since every net that the ECO touches is routed again.
- A round with the targeted buffering below, on the second round's result,
  upsized 5 gates, buffered 38, read +0.097 ns in its own timing and routed
  352 nets again. The machine was stopped before sign-off read it, so it
  has no verdict.

The fix
-------

``flow/eco.tcl`` and ``flow/eco_extract.tcl`` (commits ``51eb47c``,
``28cdc69`` and ``d6512a4``):

- Up to three rounds. Each round extracts its input with the rules that
  sign-off uses, scales the capacitance to the slow and fast corners as
  sign-off does, repairs, and routes its changes. The next round reads the
  extraction of that result. A round whose input meets every limit copies
  it and stops (``FLW-0963``).
- Drive-1 gates with a drive-2 twin on nets over 400 um are upsized as in
  run 10. A gate without a twin on a net over 150 um gets an
  ``sg13g2_buf_4`` beside it, but only where its output has less than the
  ECO's setup margin of 0.1 ns or a slew over 1.5 ns in the extracted
  timing, decided before any change.
- Cells that the repairs left unchanged are locked while the new and
  resized cells are legalised, so that only the repaired nets are routed
  again.

The ECO's own lines::

    round 1, on the routed base
    ECO: before           worst slack max -0.80, min -0.06
    [INFO FLW-0964] ECO: setup, hold, slew, capacitance and fanout misses: 50 3 12 7 4
    [INFO FLW-0962] ECO: 445 drive-1 gates on long nets made drive 2, 67 without a twin buffered
    [INFO RSZ-0038] Inserted 31 buffers in 108 nets.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    [INFO FLW-0961] ECO: 50912 unchanged cells held in place during legalisation
    [INFO FLW-0960] ECO: 1473 nets routed again
    [INFO ANT-0002] Found 26 net violations.   (34 diodes, then 0)

    round 2, on round 1's extraction
    ECO: before           worst slack max 0.06, min 0.08
    [INFO FLW-0964] ECO: setup, hold, slew, capacitance and fanout misses: 0 0 1 0 1
    [INFO FLW-0962] ECO: 21 drive-1 gates on long nets made drive 2, 3 without a twin buffered
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0960] ECO: 104 nets routed again

    round 3, on round 2's extraction
    ECO: before           worst slack max 0.19, min 0.10
    [INFO FLW-0964] ECO: setup, hold, slew, capacitance and fanout misses: 0 0 0 0 1
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0960] ECO: 11 nets routed again

The "before" figures of each round are read with sign-off's extraction
rules and corner scaling; on run 10 they equalled sign-off's, and run 10's
ECO read the same -0.80 and -0.06 on its base. Round 3's +0.19 ns, read on
round 2's result, is also what sign-off read on the final layout (+0.190
ns); round 3 itself added one hold buffer and routed 11 nets again.

Figures
-------

========================================= ========== ==========
figure (sign-off unless named)            run 10     run 11
========================================= ========== ==========
setup WNS inside the block, slow (ns)     -0.119     +0.190
failing setup endpoints                   5          0
worst lane window check, slow (ns)        +0.069     +0.074
setup WNS with ports, slow (ns)           -0.119     +0.097
hold WNS, all corners, ports incl. (ns)   +0.069     +0.073
slew misses                               3          0
capacitance misses                        0          0
worst slew, slow (ns)                     0.752      0.505 (SRAM B_MEN, limit 0.595)
clk_core skew, slow (ns)                  0.335      0.336
write launch spread, slow (ns)            0.143-0.216 0.145-0.211
nets routed again by the ECO              2,118      1,473 + 104 + 11
cells placed and routed                   51,594     51,678
checks passed                             27         27
========================================= ========== ==========
