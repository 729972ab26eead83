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

The check
---------

The own check (scripts/check_power.py with scripts/grid_solve.py) solves
each supply net again on the metal's own resistance: every wire a chain of
resistors of its layer's sheet resistance from the technology LEF (Metal1
0.135 Ohm a square) over its width, every via its cut resistance over its
cuts, the SRAMs' supply pin shapes joining the straps that cross them, each
cell drawing its power from the sign-off's power table at the middle of
its edge on the rail, and the taps held at the supply. A cell's supply pin
is then part of the rail and conducts no better than the rail. Every layer
and via is judged on that solve as well as on the solver's files, except
the solver's Metal1 pieces, which are listed and not judged.

On run nineteenth-pass's sign-off files (runs/nineteenth_pass.rst):

=================================  ===============================  ===============================
Figure at 1.25 x peak              Solver's files                   Own solve
=================================  ===============================  ===============================
Metal1, worst                      1.083, 20 pieces over            0.818 (VDD), 0.782 (VSS)
Metal5, worst                      0.909                            0.614 (VDD), 0.627 (VSS)
Drop, VDD / VSS                    15.83 / 15.34 mV (1.32 / 1.28%)  23.00 / 22.88 mV (1.92 / 1.91%)
=================================  ===============================  ===============================

The own solve's drop is the larger, since the rails keep their resistance,
and it leaves 4% of the 2% limit unused. Its Metal5 reads lower than the
solver's, since the solver joins each SRAM's pin shapes in one node, which
lets current pass through an SRAM from strap to strap at no cost. The check
fails on a cell that draws 5 mA (on Metal1 in the own solve), stops on a
power table that leaves an instance out, and stops on a rail whose stacks
are gone (``make check-power-final-fault``, 12 damaged copies in all).
