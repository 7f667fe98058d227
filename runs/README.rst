Runs
====

One row a run of the partition or top flow. WNS and TNS are at SS with 5%
on-chip variation and 30 ps uncertainty, on an ideal clock before the tree.
Hold, overflow and DRC are given once the stage that produces them has run.

=================  =======  ==============  =========  =======  ====  ========  ===  ===========================
Run                Commit   Stage reached   WNS (ps)   TNS      Hold  Overflow  DRC  Cell area (um2)
=================  =======  ==============  =========  =======  ====  ========  ===  ===========================
port-place-1       0dcbaf2  placement       -218       -        -     -         -    not recorded
port-place-2       0dcbaf2  placement       -28.5      -1.36 ns -     -         -    9,722 (67,858 cells)
port-place-3       ca37e21  placement       +42.0      0        -     -         -    9,693 (67,187 cells)
=================  =======  ==============  =========  =======  ====  ========  ===  ===========================

Records
-------

* ``sizing.rst``: the partition at three values of ``KES_PE``, and why 22
  was chosen.
* ``latency.rst``: the port latency from 175 cycles to 157, in four steps.
* ``placement.rst``: the placed partition's worst paths and the fixes that
  took it from -218 ps to +42 ps.
