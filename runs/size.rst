First synthesis: size against the stage count
=============================================

We synthesised ``mvem`` at each legal value of ``SOLVE_STAGES`` with the
project's synthesis settings (``make synth-size``, a parameter override used
only for this measurement). The counts leave out ABC's buffers and the tie
cells, which the floorplan stage removes or the placer re-inserts, and the
SRAMs, which are counted apart. The logic area is the chip area less
buffers, ties and SRAMs.

=============  ===========  ==============  ======  =====  ==================
SOLVE_STAGES   Logic cells  Logic area um2  Flops   SRAMs  Buffers and ties
=============  ===========  ==============  ======  =====  ==================
1              54,515       about 811,000   6,843   13     60,107
2              60,947       about 941,000   8,351   14     67,790
3              69,611       about 1,083,000 9,855   15     77,734
=============  ===========  ==============  ======  =====  ==================

The required size is about 31,000 cells and 14 SRAMs. No stage count comes
near the cell figure: one stage is 76% over it and two stages 97% over. The
SRAM count is exact only at two stages, and it is a count the requirements
fix, while the cell figure is an estimate. We therefore keep the default of
two stages. The locked limit (62,000 cells, with 1.5 times that allowed in
the synthesised netlist) is met at every value.

Where the cells go, from the unit syntheses made while the RTL was written
(slow library, before placement):

================  ================  ===============================================
Unit              Cells             Main content
================  ================  ===============================================
mvem_integ        about 20,600      7 shared 16 x 16 multipliers, 3,263 flops
mvem_interp       about 18,100      12 partial-product arrays for two fields
mvem_mapidx       about 11,400      split multipliers for the ratios and coefficients
mvem_solve        about 5,200 each  two shared multipliers, 510 flops
================  ================  ===============================================

A 16 x 16 multiply mapped for speed is about 1,700 cells in this library,
against the few hundred the plan's estimate allowed, and the integrator
carries the 64-bit actuator word of every pass in flight. Both are the
reasons for the excess, not the stage count. Smaller multipliers (Booth
recoding measured 9% fewer cells in the integrator) and a narrower carried
record are the open means of bringing the size down.
