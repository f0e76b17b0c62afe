r1: first synthesis and the window size
=======================================

``make synth`` on the full RTL, flat, with the delay-oriented ABC script at
9.943 ns against the slow Liberty. The counts below leave out ABC's buffers and
the tie cells, which the floorplan stage removes again.

From ``build/crake_mer/reports/synth_logic.txt`` and ``synth_all.txt``::

    38110 5.91E+05 cells          logic cells, CARRIERS = 4096
    49548 4.59E+06 cells          all cells, pads and macros included
     6334  3.1E+05   sg13g2_dfrbpq_1

The same script with ``CARRIERS`` overridden to 2,048 (``read_slang -G``) gave
38,132 logic cells. The window size only sets the readout's carrier count and
a few comparators, because the memories keep their size whatever it is. We
therefore keep ``CARRIERS`` at 4,096, which halves the passes an 8K symbol
needs.

========================  ===========  ===========
figure                    4,096        2,048
========================  ===========  ===========
logic cells               38,110       38,132
logic area                0.591 mm²    0.591 mm²
========================  ===========  ===========

The count is 19% above the plan's estimate of about 32,000 cells and well
inside the specification's ceiling of 64,000. The frequency interpolator's
40-cell delay line (1,320 flops) and the FIFOs' storage (624 flops) are the
largest register blocks; the equalizer's multipliers and reciprocal table are
the largest logic. Nothing was cut or padded to move the figure.

Two synthesis settings were measured on the same netlist at placement:
Kogge-Stone adders gave a worst functional slack of -0.23 ns against -0.61 ns
with the default adders, for 1,170 more cells, and are kept.
