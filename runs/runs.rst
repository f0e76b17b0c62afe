Runs
====

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with ideal clocks, placement parasitics, 5% OCV and
the specification's uncertainty; hold is at the fast corner. Overflow and DRC
columns stay empty until routing.

=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================
run    commit      stage reached    WNS (ns)   TNS (ns)   hold      overflow  DRC  cell area  record
=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================
r1     see record  synthesis        --         --         --        --        --   0.591 mm²  :doc:`r1_synthesis`
r2     see record  placement        -30.97     -36.50     --        --        --   0.742 mm²  :doc:`r2_placement`
r3     see record  placement        -0.238     -1.257     -0.258    --        --   0.742 mm²  :doc:`r2_placement`
=====  ==========  ===============  =========  =========  ========  ========  ===  =========  ========================================
