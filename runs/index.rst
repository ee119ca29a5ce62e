Runs
====

One row per run that decided something. Slack is the worst at the slow corner for setup and at the
fast corner for hold, in ns. Overflow is global-route overflow, DRC the router's marker count. Each
record beside this page gives the reports' own lines.

=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========
run    change                       stage       clk WNS   aclk WNS   TNS      hold      ovfl   DRC         cells   area mm2
=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========
001    first synthesis, 2 lanes     place       +0.358    +1.95      0        -0.26     --     --          85,393  1.184
002    run1, one lane, 56%          final       -2.94     +1.83      -4.45    -0.044    0      0           55,946  1.171
003    run2, margins and buffers    final       +0.631    --         0        -0.098    0      0           --      --
004    run3, register names kept    final       +1.00     --         0        --        0      0           --      --
005    run4_fix, frozen RTL         fix         +1.354    +2.346     0        +0.034    0      0           57,464  1.206
006    run4_fix2, slow-net buffers  fix         +1.351    +2.346     0        +0.034    0      0           57,464  1.206
007    run4_fix3, SRAM clocks       fix         +1.355    +2.346     0        +0.032    0      0           57,464  1.206
008    clean run at 66437bf         fix         +1.355    --         0        +0.032    0      0           57,464  1.206
009    ECO try 1, clk root buffer   ECO         +1.174    --         0        -0.221    0      0           57,464  1.219
010    ECO try 2, root resizing     ECO         +1.180    --         0        +0.053    0      0           57,464  1.217
011    release run at 097306c       ECO         +1.180    --         0        +0.053    0      0           57,464  1.217
012    release 1.0 at 73df722       ECO         +1.180    --         0        +0.053    0      0           57,464  1.217
013    1.1 RTL, area script         place       +0.492    --         0        --        --     --          47,902  0.706
014    1.1 RTL, ABC &nf mapping     place       +0.089    --         0        --        --     --          41,915  0.665
015    release 1.1 at a29dcb6       fix         +0.818    +1.748     0        +0.031    0      0           47,902  --
016    release 1.1 at 70bf2ff       sign-off    +0.637    --         0        +0.020    0      0           47,902  1.002
017    1.2 RTL, two gate levels     cts         --        --         --       --        --     --          --      --
018    1.2 at 98501a4               sign-off    +0.161    --         0        -0.040    0      0           48,996  1.009
019    1.2 at 5372702, aclk bufs    sign-off    +0.166    --         0        -0.049    0      0           48,996  1.009
020    1.2, 019 fixed at 22dfd32    sign-off    --        --         0        -0.014    0      0           48,996  --
021    1.2, 019 fixed at 2b11ed8    fix         --        --         --       --        --     --          48,996  --
022    1.2, 019 fixed at d75d197    sign-off    +0.170    --         0        +0.068    0      0           48,996  1.106
023    1.2 candidate at 4a782ca     sign-off    +0.165    --         0        +0.017    0      0           48,996  1.026
024    1.2 repairs, 191fc7a         sign-off    -0.229    --         -0.518   --        0      0           49,553  --
024    second fix round, 8c81253    sign-off    +0.052    --         0        +0.137    0      0           49,553  1.036
025    early SRAM clocks, ea3c890   fix         +0.112    --         0        +0.160    --     --          49,553  --
026    make signoff of 2744cc3      sign-off    +0.030    --         0        +0.146    0      0           49,553  1.037
027    antenna step, 36ce93d        fix         --        --         --       --        --     --          49,553  --
028    antenna step, 96100e9        sign-off    +0.030    --         0        +0.146    0      0           49,553  1.037
029    release 1.2 at 4954629       sign-off    +0.030    --         0        +0.146    0      0           49,553  1.037
=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========

Records: :doc:`001_first_synthesis`, :doc:`002_first_routed_run`, :doc:`003_first_signoff`,
:doc:`004_clean_final_and_fix_stage`, :doc:`005_frozen_rtl_full_signoff`,
:doc:`006_clean_signoff_one_commit`, :doc:`007_kit_update_eco`, :doc:`008_release_run_097306c`,
:doc:`009_release_run_73df722`, :doc:`010_area_recovery_synthesis`, :doc:`011_routed_release_11`, :doc:`012_release_run_70bf2ff`, :doc:`013_power_gates_and_tree`,
:doc:`014_routed_release_12`, :doc:`015_release_12_signoff`, :doc:`016_release_12_defects`,
:doc:`017_release_12_antenna`, :doc:`018_release_run_4954629`. Run 003 was timed with sign-off's parasitics but not signed off in full.
The clk and hold figures of run 002 are sign-off's (setup at slow, hold at fast, both modes), the aclk figure
the flow's after the clock tree.
Run 004 is the flow's own final report (not signed off; its fix stage stopped). Runs 005 to 007 are
sign-off's figures of full runs (clk setup at slow, hold at fast, both modes); their aclk figure is the
fix stage's own estimate, and cells are those of synthesis without ABC buffers, area the sign-off's
cell area. Runs 006 and 007 ended in SIGNOFF PASS; 007, with the own clock report passing too, is the signed-off design. In run 005 the design failed only electrical (three slew misses); its
other failures were pending rows of run1 under which nothing failed any more.
Run 008 is ``make signoff`` from a fresh clone of one commit and equals run 007 netlist for netlist. Runs
009 and 010 are ECOs of run 007's database on the updated kit, timed by sign-off with the updated views
(hold at slow for 009, where it failed worst, and at fast for 010); 010 ended in SIGNOFF PASS for
``ceq_eco``. Run 011 rebuilt both levels from a clean
checkout of 097306c: the block passed within ``make signoff`` and again under ``--release``, and the ECO,
whose stream step and sign-off were completed by hand, passed with the figures of run 010.
Run 012 is release 1.0: ``make signoff`` from a fresh clone of 73df722 signed off both levels with the
figures of runs 008 and 010, the own checks passing, and both passed again under ``--release``.
Runs 013 and 014 are the first synthesis of release 1.1's RTL on the updated kit, placed in the outlines
derived from each netlist and timed by OpenSTA with ideal clocks (area is that of synthesis); 013 was
kept and fixed the outline.
Run 015 is release 1.1's ``make design``; its figures are the fix stage's estimate with the flow's SPEF
(setup at slow, hold at slow), and sign-off's slack check passed on it without a verdict of the whole run.
Run 016 is release 1.1: ``make signoff`` from a fresh clone of 70bf2ff ended in SIGNOFF PASS with every
own check passing, and the block passed again under ``--release`` (sign-off's figures: setup at slow,
hold at fast, both modes; cells at synthesis, area the sign-off's cell area).
Run 017 is ``make cts`` on a copy of the first gated working tree, judged by the clock report alone. Runs 018
and 019 are ``make signoff`` from fresh clones (sign-off's figures: setup at slow, hold at fast, both modes;
cells at synthesis, area the sign-off's cell area); both failed on hold, port skew and the ``aclk`` goals.
Runs 020 and 021 run the fix stage of a later commit on run 019's routed database; run 021 was stopped before
sign-off.
Run 022 passed sign-off but for its stale pending rows, and failed the own hold-buffer area check (10.20%).
Run 023 ended in SIGNOFF PASS with every own check passing (record 015).
Run 024 is ``make design`` from a fresh clone of 191fc7a (the header, pairing and sequence repairs). Its
first sign-off failed setup and clock slew, and after a second fix round on sign-off's extraction it ended
in SIGNOFF PASS with every own check passing but the clock report's SRAM leads (record 016). Run 025 is a
third fix round on run 024's database, with the fix stage's estimate (setup at slow, hold at fast); its own
clock report passed, and it was not signed off.
Run 026 is ``make signoff`` from a fresh clone of 2744cc3 on a new machine; it failed only sign-off's
antenna check, and every own check passed (record 017). Run 027 ran the fix rounds of 36ce93d on run 026's
design database, and its second round crashed in ``repair_antennas``. Run 028 ran
the fix rounds of 96100e9 on the same design database and ended in SIGNOFF PASS with every own check
passing.
Run 029 is release 1.2: ``make signoff`` from a fresh clone of 4954629 ended in SIGNOFF PASS with every
own check passing, with the figures of run 028, and ``make release`` followed in the same build (record
018).
