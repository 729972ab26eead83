Rail current: the solver's cell pins and the Metal1 rails
==========================================================

The own power check failed run sixteenth-pass on Metal1, at 1.206 times the
derated limit on 18 rail segments. It read each segment's current from the
sign-off's IR files, which the OpenROAD grid solver writes. We took the
worst segment apart on those files and found that the solver's model of a
cell's supply pin, not the rail, sets these figures.

What the files show
-------------------

The worst segment is a piece of the VSS rail at y 1372.14 um, 0.75 um long,
between the last rail node of a scan flop and the first of the inverter
beside it. It carries 0.255 mA while the pieces on either side carry under
1.2 uA::

    Metal1,385.1800,1372.1400,Metal1,386.3300,1372.1400,6.590e-07
    Metal1,386.3300,1372.1400,Metal1,386.5900,1372.1400,2.548e-04
    Metal1,386.5900,1372.1400,Metal1,387.0850,1372.1400,2.548e-04
    Metal1,387.0850,1372.1400,Metal1,387.3450,1372.1400,1.125e-06

The piece lies in the span between the rail stacks at x 367.16 and
442.94 um. Every cell on that rail within the span draws 0.111 mA at peak in
all, and the two stacks take 0.135 mA and 0.036 mA from the rail. No part of
the rail between them can carry 0.255 mA of those cells' current.

The solver's network, written with ``write_pg_spice`` from the sign-off's
own IR session, shows why. Each cell's supply pin is a node joined through
1 mOhm to every rail node that the pin covers, so the 17 um scan flop
bridges seven rail nodes from x 371.42 to 386.33 um::

    R168183 Node_Metal1_371415_1372140 ITermNode_Metal1_378663_1372442 R=1.000000e-03
    R171398 ITermNode_Metal1_378663_1372442 Node_Metal1_386330_1372140 R=1.000000e-03

These links leave the current file, which lists wires and vias alone. Along
the same rail from x 300 to 550 um, 46 of 241 um lie outside every pin's
bridge. The rail pieces there add up to 13.4 Ohm of the 66.1 Ohm that the
metal gives, so the solver sees a row of cells as a rail about five times
as conductive as it is. Current then runs along the rows to the side of
the grid nearest the taps, and the pieces between two pins carry all of it.
On the chip, a cell's supply pin and the rail are one shape of the same
width, and they conduct no better together than the rail alone.

Two trials on a copy of the same session tested this:

- With Metal1's sheet resistance taken ten times higher, the worst piece
  fell from 0.255 to 0.096 mA, so the along-row current rests on how well
  the rows conduct.
- With all 188,955 filler cells removed, every hot piece read the same.
  A filler's pin joins the rail at one node and bridges nothing.

The fix
-------

The own check (scripts/check_power.py) now judges each Metal1 rail from its
metal. Each span between two stacks is a resistor of the rail's sheet
resistance (0.135 Ohm a square from the technology LEF) and width, with each
cell's current at its centre, from the sign-off's power table, and each end
at the solver's voltage there (the nearest cell pin's). The current into
each stack is then every cell's share by distance, plus what the two
voltages drive along the rail. A span at an open end of a rail sends all of
its cells' current into its one stack. The same walk gives the voltage
along each span, which the drop figure takes in. The solver's Metal1
segments are still listed, marked as the solver's, and no longer judged.
Every other layer and via is judged on the solver's currents as before.

The model keeps the solver's voltages at the stacks. The solver's
conductive rows narrow the voltage between neighbouring stacks, so the
current that the stacks drive along a rail may read low. On run
sixteenth-pass that term is 0.063 mA at peak in the worst span. With every
stack-to-stack voltage taken 1.5 times, that span reads 1.007 and the next
0.795, and taken twice, 1.157 and 0.890.

Figures
-------

The check on run sixteenth-pass's sign-off files, before and after:

=================================  ===============================  ===============================
Figure at 1.25 x peak              Solver's segments                Rail spans
=================================  ===============================  ===============================
Metal1, worst                      1.206 (0.319 mA), VSS at         0.857 (0.226 mA), VSS rail at
                                   (386.3, 1372.1)                  994.14 um, 518.4 to 669.6 um
Metal1 over the limit              18 segments                      0 of 10,615 spans
Drop, VDD / VSS                    15.68 / 15.23 mV at the pins     15.57 / 16.50 mV along the rails
=================================  ===============================  ===============================

The worst span is one of the 151 um spans at the integrator's channel end,
where the grid stage leaves out the stacks, and it holds the least margin
against the voltage term above. Stacks there are the grid's own remedy. The check still fails on a
cell that draws 5 mA and stops on a power table that leaves a cell out (the
two new cases of ``make check-power-fault``).

What is open
------------

The sign-off's IR drop comes from the same solver and so from the same
conductive rows, and it reads 1.02% at peak for VSS. The drop along the
rails above adds the rails' own resistance within each span to the
solver's voltages at the stacks. It does not give the stacks the voltages
that a solve with the rails' true resistance would, and no such solve was
run.
