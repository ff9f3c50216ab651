Top decks beyond sign-off's release set
=======================================

Release 1.0 signed the top off without the kit's extra DRC rules, and
sign-off does not see antennas on nets that cross a hardened block's edge.
Both were run on the release 1.0 top GDS of run ``release`` (commit
``55fe01d``, rebuilt unchanged as in its release run).

Extra DRC rules
---------------

``make LEVEL=top drc_extra`` runs sign-off's ``drc`` check alone on a copy of
the top's configuration with ``extra_rules = true``. On four cores it ran 862
rules, against 590 without the extra ones, and passed in 699 s (444 s without
them in the release run). The extra rule sets ran side by side, the longest in
351 s.

::

  PASS  drc          3 of 3 items passed, 699 s
          note: black boxes, not checked inside: edh_slice (passed in build/signoff/edh_slice/report.json)
          note: density was not checked

Run time is therefore no reason to leave the rules out: the configuration of
release 1.1 sets ``extra_rules = true``. Sign-off itself still leaves them out
of a ``--release`` run of over 10,000 cells ("the kit's extra rules were not
run: this is a release of over 10,000 cells"), so only a run without
``--release`` (the record run) shows them. The slices were not checked inside
here; the slice passed the extra rules at its own level in the record run of
release 1.0. Metal density was not checked at either level.

Antennas across the slices' edges
---------------------------------

``make LEVEL=top antenna_strict`` makes the stricter form of the kit's
antenna deck that sign-off's closing notes for the kit give, in which a diode
protects a net only from the layer on which it joins it, and runs it on the
top's GDS. The deck is edited at run time in the output folder, and the script
checks that each edit matched the kit's deck exactly once. It reports metal
ratios from 100 up, so that the worst nets below the limit are seen, and fails
on any ratio over 220, the allowance in those notes, or on any other antenna
marker. On two cores it ran 8.7 minutes.

=============== ======= ===========
rule            markers worst ratio
=============== ======= ===========
Ant.b Metal2    12      140.3
Ant.b Metal3    196     195.8
Ant.b Metal4    489     198.4
Ant.b Metal5    727     199.8
Ant.b TopMetal1 743     199.8
Ant.b TopMetal2 743     199.8
=============== ======= ===========

No ratio reaches 200, the kit's limit, so no net of release 1.0 needs a diode.
A marker is a gate whose net has a ratio of 100 or more, and it appears under
every layer from the one at which its net first reaches 100. The first run
wrote no report, because the deck resolves a relative report path against the
layout's folder; the script now passes absolute paths and fails when no report
database appears, as it did then. ``make antenna_strict_bad`` judges a report
with one Metal4 ratio of 245 and sees the check fail.

Release 1.1
-----------

The configuration of release 1.1 (``signoff/edh_top_mask.toml``) runs the
extra rules in its own ``drc`` check. In run ``record_1.1`` (commit
``87e08cb``) that check ran 862 rules on the ECO top and passed in 574 s. The
``--release`` run of release 1.1 leaves them out, as sign-off does for any
release of over 10,000 cells.

``make signoff`` runs ``make LEVEL=eco antenna_strict`` on the ECO top. In run
``record_1.1`` it ran 7.2 minutes on six cores and passed.

=============== ======= ===========
rule            markers worst ratio
=============== ======= ===========
Ant.b Metal2    12      140.3
Ant.b Metal3    204     195.8
Ant.b Metal4    573     199.7
Ant.b Metal5    811     199.8
Ant.b TopMetal1 827     199.8
Ant.b TopMetal2 827     199.8
=============== ======= ===========

The ECO's new and rerouted nets add 84 markers at 100 or more, none of them
at 200, so no net of release 1.1 needs a diode either.
