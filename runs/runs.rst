====================
gldpc_dec Runs Table
====================

Each row is one run of the flow in ``flow/`` that decided something. Timing is the flow's report at
SS in mode ``func`` with ideal clocks, 5% OCV and 28 ps of setup uncertainty. Hold, global-route
overflow and DRC are not measured before the clock tree and routing, so those columns are empty.

==== ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========
run  LIST_SIZE stage     WNS (ps)   TNS (ps)   hold   overflow   DRC   cells    cell area core area
==== ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========
P1   6         7_dplace  met        0          --     --         --    77,053   12,601.4  43,613.1
P2   5         7_dplace  -124.2     -9,701.6   --     --         --    71,112   11,480.3  41,918.1
P3   5         7_dplace  met        0          --     --         --    70,818   11,472.5  41,918.1
P4   5         7_dplace  met        0          --     --         --    70,801   11,470.0  41,918.1
T1   5         8_cts     met        0          +7.1   --         --    85,039   --        41,918.1
C1   5         5_gplace  met        0          --     --         --    --       --        41,918.1
==== ========= ========= ========== ========== ====== ========== ===== ======== ========= ===========

Areas are in um2; cells are placed cells (taps and end caps included) as ``reports/7_dplace_area.txt``
counts them. C1 is the CI run from a clean checkout (through global placement: 67,491
synthesized cells, 15,493 flops, worst setup slack +50.0 ps). The records are in ``runs/placement.rst``; the function runs are in
``runs/function.rst``; the schedule simulation is in ``runs/schedule_report.txt``.
