eco1-3: each ECO route round accepts only its expected end
==========================================================

Each route round of the ECO routes the patch's nets with every other net held, and writes the held
nets bare. The router's own end-of-run checks then fail on unrouted nets, so the loop in ``eco.mk``
ran each round as ``$(MAKE) eco1-route-round || true`` and only tested that the round's DEF and
release list were there. A crash, a time-out, a script error or a net left bare that the round
should route ended the same way and was taken as the expected failure. eco1-3 is the fix, run on
commit 0ea071e in a copy of release-4's build with 4 threads.

Cause and fix
-------------

A round cut short by the router's deadline shows the hazard. With a deadline of one second, the
round's step still wrote its DEF and release list, with 0 of the 387 patch nets routed and 24 held
nets released, and the router exited with status 5. The old loop would have gone on to the next
round with that list.

The round now has the router write its run record, and passes only on the end that it expects.
The router must exit with status 1 after the script's own end, with no error message, the check of
unrouted nets failed, the violation check passed or failed, every other check passed or off, and
the DEF, release list, routed count and violation report as this run wrote them. The record names
no net, so ``scripts/eco_round.py`` then reads the round's DEF. Every net that the round routes
must carry wires and every held net must be bare (nets of fewer than two connections aside), and
the wired count must equal the round's own. Anything else fails the round, and the loop then stops
the build. Violations left for a next round are still judged after the last round, as before. The
rounds are redone when either check changes. *Tools*, section Behaviour worth knowing, describes
the part that reads the record, and ``tools/eco1-3-excerpts.txt`` holds the rounds' closing lines
from these runs and from release-4.

Runs
----

The clone's files were newer than the copied build, so the approved cell list and everything after
it were out of date by their rules. ``make eco1-gds THREADS=4`` on commit 102960e rebuilt the
lane, the top and the ECO in 14 minutes, with the same DEF and GDS as release-4.

After the fix, ``make eco1-route THREADS=4`` redid the ECO from the rounds on in 4 min 15 s, and
kept the edited layout of the step before. Both rounds passed the new checks::

    ECO: routing round 1
    ECO round: PASS 387 nets routed, 41530 held nets left bare, nets with fewer than two connections: 30
    ECO: routing round 2
    ECO round: PASS 835 nets routed, 41082 held nets left bare, nets with fewer than two connections: 30
    def_splice: 835 nets taken from .../eco1_held.def, 41112 kept from .../eco1_edit.def

``make eco1-gds THREADS=4`` then wrote the GDS again.

================================  =========================  =========================
Figure                            release-4                  eco1-3
================================  =========================  =========================
Round end judged by               files there                run record and DEF
Rounds                            2                          2
Nets routed in the last round     835                        835
Held nets bare, last round        not checked                41,082
Held nets released                448                        448
Router violations left            0                          0
Final DEF sha256                  ``d2b39d34…``              ``d2b39d34…``
GDS sha256                        ``15bd7a44…``              ``15bd7a44…``
================================  =========================  =========================

The final DEF ``build/wdec_top_eco1/final/wdec_top.def`` has sha256
d2b39d34b5d78876cbd48fc2a6756e679240b799ccea487265f3f73fc3ca7dd1 and its GDS
15bd7a44717085217fb38d353b103cb4c98df0bf9d787e430b7fc8251e064ffe, before and after the fix, as in
release-4. The lane and the released top kept c305c8fc… and c0aa994c….

Failing cases
-------------

``make eco1-round-faults THREADS=4`` (4 min 20 s) runs three rounds on copies of the edited layout,
each as a first round. The round as built passed. A round with a deadline of one second failed on
the router's exit status. A round whose step, in a copy of the sources, held the first net that it
should route failed on the DEF check::

    PASS expected: the round passed
    PASS deadline: the round failed (make status 2)
    ECO round: FAIL 1 net that the round routes is left bare: eco1_12309
    PASS held: the round failed (make status 2)
    eco1 round faults: 3 passed, 0 failed

The DEF check alone, run by hand on the deadline round's DEF, fails it too::

    ECO round: FAIL 387 nets that the round routes are left bare: _07297_, _07328_, _07363_, _07380_, _07381_ and 382 more

The unit tests of both checks pass (134 in ``tests/`` and 11 in ``tools/``).

Not checked
-----------

The run record does not name the unrouted nets, so a wired net of the round that is still open
passes the round. The repair stage's own end-of-run checks, which need every net routed, still
catch it. A crash and a kill from outside were not forced in a round. The unit tests cover them
with a missing record (status 139) and with a status that the record does not give (124). No
deadline is set by default, so a round that hangs still waits. The sign-off command and ``make ci``
were not run. The old loop was not run on the deadline round, and that it would have gone on
follows from its test, which only asks for the two files.
