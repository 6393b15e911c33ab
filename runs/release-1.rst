Run release-1
=============

``make signoff SIGNOFF_FLAGS="--record --release"`` on a clean clone of
commit 533a1de, with ``build/`` a link to an empty folder outside the
clone, started where the locked limits are present. The project's other
runs shared the machine with it (up to 15 threads). This record was written
while its top was in detailed routing.

Steps so far
------------

======================  ========  ============================================
step                    time      result
======================  ========  ============================================
lane build and views    5,016 s   PASS, from synthesis
lane sign-off           3 s       FAIL: the sign-off command refuses --record
                                  with --release ("CI and releases compare
                                  figures with the record; write it in a run
                                  of your own")
second revision's lane  1,441 s   PASS (ECO stage on the routed base lane and
                                  its views)
top synthesis to        about     PASS
placement               13 min
top tree stage          46 min    balance target 484.6 ps, last round's groups
                                  454.1 to 517.0 ps, 1,005 balance buffers
top global route        20 min    no overflow; setup -0.7 ps (``st_data[216]``),
                                  hold +10.0 ps after repair
top detailed route      running   from 12:42, 12 threads
======================  ========  ============================================

Sign-off of the lanes
---------------------

Since the build's own sign-off steps fail on the flags, the built lanes
were signed off in the same clone by ``signoff run
signoff/mxu_lane.toml -j 3 --record`` and then ``signoff/mxu_lane-eco.toml``:

* ``mxu_lane-base``: SIGNOFF PASS, 28 passed; setup +4.5 ps, hold +1.4 ps,
  cell area 3,683.3 um2, 206,246 um of wire, power 32.66 mW. These are
  clean-4's figures as ``runs/signoff.csv`` holds them (power 32.6568
  against 32.6569 mW): the lane rebuilds from a clean checkout to the same
  layout.
* ``mxu_lane-eco``: SIGNOFF PASS, 29 passed; setup +2.9 ps, hold +1.4 ps,
  20 cells added, frozen met.

The tops are to be signed off the same way, ``signoff/mxu_top.toml`` and
then ``signoff/mxu_top-eco.toml`` with ``--record``, once the build has
routed and merged them, followed by ``make release``.

Findings
--------

* The flags: ``make signoff`` is now given ``SIGNOFF_FLAGS=--record``, and
  ``make release`` runs the release bars in runs of their own.
* The top's tree: the same tree buffers stand across the buffer SRAMs as in
  lane-gate-3 (record tree-across-1), and the balance target is 8.9 ps later
  than lane-gate-3's. At global route its top's latest register reads
  386.9 ps against lane-gate-3's 388.5 ps and its lane pins 21.6 ps later
  (record tree-across-2, same terms), so its skew through the hierarchy may
  come out lower than lane-gate-3's 97.6 ps; that is read only once it is
  routed.

End
---

The run did not end. The machine that held its clone and build folder was
replaced between sessions, with the run still in the top's detailed route
(7 violations left at about 15:12, then the top's ECO stage, GDS, the
tops' sign-off and the own checks), and nothing of its build is left. The
lanes' figures above were read before that. The tops were never signed off
from this build and ``make release`` never ran on it. A session's runs end
with it, so a clean build has to end inside one session: run release-2
(``runs/release-2.rst``) started again from an empty build.
