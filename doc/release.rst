===========
Release 1.0
===========

Release 1.0 of ``tme`` is not made. It follows the first whole sign-off run
of a clean checkout that ends the hold and slew ECO (``make signoff``), and
then ``signoff run signoff/tme.toml --release`` on the same build.

State
=====

- The last clean checkout (run record "Clean checkout of 245605b") reached
  GDS with no router violation and no global-route overflow. Its ECO passed
  at the second attempt, and sign-off of the ECO block passed every check in
  both modes except pending rows that were no longer needed, the views
  committed from the older block, and the record (run record "Whole sign-off
  of the ECO block of the clean checkout 245605b").
- No release run (``--release``) has been made, so no commit is signed.

Views it will ship
==================

``make views`` builds them from the ECO's database: the routed GDS, the
abstract LEF, Liberty models for ``func`` and ``shift`` at SS, TT and FF
(each written in a session of its own), the final netlist, a SPEF for each
corner and an integration SDC for each mode and corner. The abstract LEF and
the six models are committed under ``views/``, built from the ECO block of the
clean checkout 245605b, and sign-off's ``rebuilt`` check compares them with
the ones just built.

Open items
==========

Every open item is in ``signoff/pending`` with its best figure and cause, and
the README's targets table names the run and commit of each figure.
