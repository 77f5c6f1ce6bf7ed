RTL freeze
==========

The RTL is frozen at the commit that adds this record. The outline is fixed
in ``flow/settings.tcl`` (``core_size``), and the floorplan script no longer
sizes the core from the netlist. After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Outline
-------

The outline comes from the synthesized netlist of this commit (synthesis at
SS, LVT, 64 tracker slots), as the floorplan stage computes it at 63%
utilization and an aspect of 1.2, snapped to the site and row grid.

=============================  ==================
Item                           Value
=============================  ==================
synthesized cells              114,747 (16 macros, 26,996 flops)
synthesized area (Liberty)     23,601.7 um2
standard cells (LEF)           16,263.4 um2
scan growth (flop swap)        1,968.0 um2
macros (LEF)                   7,490.6 um2
core                           221.400 x 184.680 um (40,888.2 um2)
die                            223.560 x 186.840 um (41,769.9 um2)
utilization at the floorplan   62.9%
=============================  ==================

What stands at the freeze
-------------------------

- The testbench passes its twelve runs on the RTL. Coverage of lines and
  branches is above the 90% bar (98.3% and 96.5% in a coverage run of the
  sign-off command on this RTL and the bench of the previous commit), and
  ``make check`` now runs the coverage check in CI.
- The netlist is proved equal to the RTL, and the final netlist to the
  synthesized one, in CI.
- Open at the freeze, all listed in ``signoff/pending``: the mutant score over
  all modules and the untested remap install guards.
