================================================================================
Top supply pins on their M9 straps
================================================================================

1. Cause
================================================================================

Sign-off's DRC on the GDS of run ``top_eco_1`` found 68 M9.L.1 markers at
the north ends of the east arm's M9 straps (run record top_signoff_2,
section 5), where the supply pin shapes stood 1 to 22 nm off their straps.
The supply pins of each stage's database were read back with odb. After
the grid stage (``5_pdn.odb``) every VDD and VSS pin box equals an M9
strap of its net, and ``write_def`` on that database writes them exactly.
From the pin stage on (``6_pins.odb``) 276 of the 282 boxes stand off
their straps.

=====================  =======================  =========================
Database               first VSS pin box (um)   M9 strap under it (um)
=====================  =======================  =========================
``5_pdn.odb``          2.750 to 4.750           2.750 to 4.750
``6_pins.odb``         2.756 to 4.756           2.750 to 4.750
``final.odb``, DEF     2.756 to 4.756           2.750 to 4.750
=====================  =======================  =========================

The pin stage ends with ``snap_top_pins`` (``flow/scripts/pin_tracks.tcl``),
which moves every pin of the top onto the nearest M4 or M5 track, at
0.012 um plus multiples of 0.048 um. It moved the supply pins too, and the
offsets of 1 to 22 nm are the distances from each strap's centre to that
grid. The detailed routing stage calls the same procedure again.

2. Fix
================================================================================

The snap now skips terminals of signal type POWER and GROUND. A new check,
``check_supply_pins`` (``flow/scripts/supply_pins.tcl``), requires every
box of a supply pin to equal a strap of its own net on the same layer. The
pin stage and the final stage call it before they save the database, and
it stops the stage with FLW-0093 otherwise.

The check was run on databases of the build of ``top_eco_1`` and of the
partition of ``part_route_6``.

===================================================  ==========================
Database                                             Result
===================================================  ==========================
top ``5_pdn.odb``                                    282 of 282 boxes on straps
top ``6_pins.odb`` (old snap)                        fails, 276 of 282 off
top ``5_pdn.odb`` with the new snap                  282 of 282 boxes on straps
partition ``final.odb``                              107 of 107 boxes on straps
===================================================  ==========================

3. Not run
================================================================================

The fix changes the pin stage of the top, so every later stage of the top
is built again. DRC was not run again on the database of ``top_eco_1``,
since that database keeps the old pins. The new build and its sign-off are
recorded in the run record of the release build.
