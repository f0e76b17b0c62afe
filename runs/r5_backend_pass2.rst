r5: second back-end pass with antenna rounds and an ECO
=======================================================

The second pass ran the back-end scripts directly on the r3 placement: clock
tree, routing with antenna rounds, a scripted ECO, finishing and GDS. Its
figures come from the flow's own reports; the sign-off command ran only
``--only`` groups on it, before the ECO. A third pass with the script edits of
the last commit had not finished when the session stopped.

=====================  =====================================================
stage                  figures
=====================  =====================================================
clock tree             slow WNS +0.068 ns, hold +0.050 ns at slow and fast;
                       insertion core_clk 0.79 to 2.71 ns, fe_clk 0.59 to
                       1.83 ns (pad included), ring_clk 0.65 to 1.60 ns,
                       tap_tck 0.45 to 1.18 ns; 219 hold buffers (0.45%)
global route           overflow 0; after repair slow WNS -0.016 ns, hold
                       +0.006 ns slow and -0.001 ns fast
detailed route         0 router violations; antenna nets 123, then 7, then 0
                       after two rounds of diodes (478 in all)
ECO                    39 repair buffers, 49 hold buffers, 161 nets rerouted,
                       0 router violations
final                  slow WNS -0.179 ns, TNS -0.329 ns, hold -0.020 ns slow
                       and -0.026 ns fast (the flow's extraction); 48,265
                       cells, 51.8% utilization, hold buffers 0.88%
=====================  =====================================================

Sign-off groups before the ECO passed placement, antenna, grid and macros.
They failed slack (setup -0.471 ns on ``u_eq.denominator`` into the
reciprocal, hold -0.106 ns at SRAM ``A_DIN``, shift removal -0.16 ns), electrical
(fanout 32 at the ``ring_clk`` and ``tap_tck`` roots, 0.83 ns slew at a
level-table BIST input), clocks (one pin at 156 ps) and routing (the bond pads'
TopMetal2). DRC, LVS and density were not reached on this pass.

Two causes are left for the next pass. ``repair_design`` at placement builds
chains of up to eight ``buf_1`` on high-fanout nets (``err_pick[0]``), which
costs about 2 ns at global route. The north strip's SRAMs (``u_ti.u_cell[0..2]``)
are clocked 0.21 to 0.30 ns after their read-data registers with the third
pass's branch rule, against the specification's rule that they come first.
