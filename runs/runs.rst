Runs
====

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and the specification's uncertainty:
ideal clocks and placement parasitics up to r3, the sign-off command's
extraction from r4 on. Hold is the worst over the corners. DRC is the router's
count; the kit's deck is in the record.

=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================
run    commit      stage reached    WNS (ns)   TNS (ns)   hold      overflow  DRC  cell area  record
=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================
r1     see record  synthesis        --         --         --        --        --   0.591 mm²  :doc:`r1_synthesis`
r2     see record  placement        -30.97     -36.50     --        --        --   0.742 mm²  :doc:`r2_placement`
r3     see record  placement        -0.238     -1.257     -0.258    --        --   0.742 mm²  :doc:`r2_placement`
r4     b337204     routed, GDS      -1.486     -51.31     -0.097    0         0    0.824 mm²  :doc:`r4_first_signoff`
r5     b337204     routed, ECO      -0.179     -0.329     -0.026    0         0    0.815 mm²  :doc:`r5_backend_pass2`
r6     d06b059     routed, GDS      +0.106     0          -0.098    0         0    0.819 mm²  :doc:`r6_frozen_rtl`
r7     9fa3e7b     ECO, GDS         +0.095     0          +0.031    0         0    0.826 mm²  :doc:`r7_closure`
r8     a321ef1     make signoff     +0.095     0          +0.031    0         0    0.826 mm²  :doc:`r8_clean_signoff`
e2     1ad39ab     ECO 2.0, GDS     +0.102     0          +0.024    0         0    0.870 mm²  :doc:`e2_eco`
r9     0997451     detailed route   -0.446     -5.153     +0.055    0         74   0.816 mm²  :doc:`r9_mended_rtl`
r10    6fb8036     ECO, stopped     -0.957     -10.499    -0.390    0         278  --         :doc:`r10_route_sessions`
r11    2e29726     sign-off         +0.157     0          +0.026    0         0    0.830 mm²  :doc:`r11_tracker_region`
r12    019f36f     not ended        +0.157     0          +0.026    0         0    0.830 mm²  :doc:`r12_signoff`
r13    b5f8e17     make signoff     +0.157     0          +0.026    0         0    0.830 mm²  :doc:`r13_signoff`
r14    919ae9a     sign-off         +0.205     0          +0.026    0         0    0.830 mm²  :doc:`r14_signoff`
r15    3e6dc66     make signoff     +0.205     0          +0.026    0         0    0.830 mm²  :doc:`r15_signoff`
=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================

Run r9 stopped before extraction, so its timing is the flow's own at global
route and its DRC count the router's last iteration. Run r10's timing is the
ECO stage's own extraction after its electrical session, and its DRC count the
router's 14th iteration in the first timing session, where it was stopped.


Test pattern runs, on the final netlist of the layout run named:

=====  ==========  =======  ========  ========  ========  ==========  ========================================
run    commit      layout   patterns  fault %   test %    time a die  record
=====  ==========  =======  ========  ========  ========  ==========  ========================================
a1     4e4c994     r8       788       90.73     93.14     12.53 ms    :doc:`a1_atpg`
a2     3b72fb7     e2       737       94.45     98.56     11.85 ms    :doc:`a2_atpg`
a3     019f36f     r12      795       91.50     93.78     12.67 ms    :doc:`a3_atpg`
a4     919ae9a     r14      788       91.49     93.77     12.56 ms    :doc:`a4_atpg`
=====  ==========  =======  ========  ========  ========  ==========  ========================================
