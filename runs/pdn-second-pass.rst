Power grid built twice
======================

The first floorplan of the development top stopped in the power grid step. The
step ran for 30 minutes at 25 GB and was stopped, after the log had
reached its second pass over the core grid::

   [INFO PDN-0001] Inserting grid: memories - u_line_store.g_line\[6\].u_line.u_ram
   [WARNING PDN-0195] Removing 7 via(s) between M4 and M5 at (200.0620 um, 137.7600 um) for VSS
   [INFO PDN-0001] Inserting grid: core

The ORFS step script sources ``PDN_TCL`` and then calls ``pdngen`` itself. Our
grid script ended with its own ``pdngen``, so the grid was built a second time
over the first, and that pass did not finish. The same grid, built once in a
session of its own, took 2.6 s and 170 MB.

The fix was to leave ``pdngen`` out of flow/pdn.tcl, which now only defines the
grids. The supply pins are made afterwards in the ``POST_PDN_TCL`` hook.

=========================  ==============  ==========
run                        time            memory
=========================  ==============  ==========
grid built twice           over 30 min     25 GB
grid built once            2.6 s           170 MB
=========================  ==============  ==========
