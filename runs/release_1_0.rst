Release 1.0
===========

Release 1.0 is commit 29adce0. Its tree is that of commit 5d7978c, on which
the whole sign-off ``signoff-closure`` passed from a clean checkout, plus
three changes that do not move the layout: the hook after detailed routing
moved into ``tools/`` (the routed DEF came out bit for bit the same,
``layout-int8``), the run records and documents, and ``runs/signoff.csv`` as
``signoff-closure`` recorded it.

The release run ``release-1.0`` checked out commit 29adce0 into an empty
folder, with an empty ``build/`` and an empty home, and ran::

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
    make handoff-check handoff-check-bad NUM_CORES=8

``make signoff`` rebuilt synthesis, the layout to GDS and the hand-off views,
ran the sign-off command with the release bars, in which an open item fails
and every figure is compared with ``runs/signoff.csv``, and then ran the
project's own checks.

@SIGNOFF@

The layout is the one in the README's picture (``doc/gtu_routed.png``, drawn
from the same routed DEF). Its views, as ``make handoff-record`` lists them:

@VIEWS@

Checks on the views:

@HANDOFF@

After the release
-----------------

Commit cbcde31 changes the hand-off's timing session so that it reads the
SDC again after the SPEF. Before, the sign-off helper in the SDC chose the
port-budget reference register on arrivals without wires, which on this
layout picked an SRAM clock pin at SS and made the session read a false hold
miss of 8.0 ps on the input ports. The six timing models it writes are byte
for byte those of the release, and only the logged reference registers, and
so the fixed port delays in the integration notes, change.
