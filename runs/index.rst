Runs
====

One row per run that decided something. Slack is the worst at the slow corner for setup and at the
fast corner for hold, in ns. Overflow is global-route overflow, DRC the router's marker count. Each
record beside this page gives the reports' own lines.

=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========
run    change                       stage       clk WNS   aclk WNS   TNS      hold      ovfl   DRC         cells   area mm2
=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========
001    first synthesis, 2 lanes     place       +0.358    +1.95      0        -0.26     --     --          85,393  1.184
=====  ===========================  ==========  ========  =========  =======  ========  =====  ==========  ======  ==========

Records: :doc:`001_first_synthesis`.
