Source: sign-off run of run fourth-pass (build/signoff-full/ir) on its final database

Static drop at 1.25 x peak, limit 2.0% of 1.2 V (24.0 mV)

====  ======  =================  ==============  =============  ============================
Rail  Pins    Drop at peak (mV)  At 1.25 x (mV)  At 1.25 x (%)  Worst pin
====  ======  =================  ==============  =============  ============================
VDD   292848  14.01              17.51           1.46           clkbuf_leaf_288_clk_regs/VDD
VSS   292834  14.48              18.11           1.51           FILLER_279_2498/VSS
====  ======  =================  ==============  =============  ============================

Grid current at 1.25 x peak against 60% of the LEF's DC limit

=========  ==========  ======  ===========  ====  ===================
Layer      LEF limit   Judged  Worst ratio  Over  Worst place (um)
=========  ==========  ======  ===========  ====  ===================
Metal1     1.0 mA/um   741544  1.551        386   VSS (630.2, 827.8)
Via1       0.4 mA/cut  25691   0.083        0     VSS (366.5, 1364.6)
Via2       0.4 mA/cut  16955   0.083        0     VSS (367.2, 1364.6)
Via3       0.4 mA/cut  16955   0.083        0     VSS (367.2, 1364.6)
Via4       0.4 mA/cut  31627   0.477        0     VDD (10.9, 2003.7)
Metal5     2.0 mA/um   21883   1.250        5     VDD (18.1, 1989.6)
TopVia1    1.4 mA/cut  25785   0.303        0     VDD (405.0, 1238.7)
TopMetal1  15.0 mA/um  16468   0.315        0     VDD (15.6, 1989.6)
=========  ==========  ======  ===========  ====  ===================

Segments not judged as grid: 102114 cell pin, 1136 macro pin, 13 macro via, 7280 via landing

Clock trunks at 1.25 x C V f against 60% of the LEF's DC limit

========  ========  ====  ======  ============  ===========  ===========
Net       Clock     Kind  C (pF)  Average (mA)  Worst ratio  Worst layer
========  ========  ====  ======  ============  ===========  ===========
clk       clk       ndr   0.100   0.016         0.084        Metal3
net46099  clk       ndr   0.125   0.020         0.104        Metal4
ring_clk  ring_clk  port  0.186   0.004         0.023        Metal3
========  ========  ====  ======  ============  ===========  ===========

FAIL Metal1: 386 segments over 60% of the limit, worst 1.55
FAIL Metal5: 5 segments over 60% of the limit, worst 1.25
check_power: FAIL
