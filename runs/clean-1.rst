The clean rebuild
=================

Run clean-1 is ``make signoff`` on a clean clone of commit 6709c2a, with an
empty build folder, after the machine that held the databases of runs
lane-eco-1 and top-route-3-eco was replaced. It builds the lane to GDS with
its views (8 threads), runs the lane's sign-off beside the top's build (4
jobs), builds the top to GDS (8 threads, detailed routing at 12), runs the
top's sign-off and then the project's own checks.

Against the runs it repeats, it carries three changes: the lane's
assertions wait for the lane's reset (no netlist change), the top's shift
SDC cuts the scan enable's paths across the clock domains, and the top's
structure check allows the bits that the interface specification leaves
unused.

Started at 16:52 UTC; the results follow as its steps end.
