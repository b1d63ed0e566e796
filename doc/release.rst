===========
Release 1.0
===========

Release 1.0 of ``tme`` is not made. It follows the first whole sign-off run
of a clean checkout that ends the hold and slew ECO (``make signoff``), and
then ``signoff run signoff/tme.toml --release`` on the same build.

State
=====

- The last clean checkout (run record "Clean checkout of 245605b") reached
  GDS with no router violation and no global-route overflow. Its ECO stopped
  in global routing at the first attempt; a second attempt, with the commit
  that lets the incremental route end with its last overflow, had not ended
  when this page was written.
- No release run has been made, so no commit is signed.

Views it will ship
==================

``make views`` builds them from the ECO's database: the routed GDS, the
abstract LEF, Liberty models for ``func`` and ``shift`` at SS, TT and FF
(each written in a session of its own), the final netlist, a SPEF for each
corner and an integration SDC for each mode and corner. The abstract LEF and
the six models are committed under ``views/``; the copies there were built
from the first-pass routed block, and sign-off's ``rebuilt`` check compares
them with the ones just built.

Open items
==========

Every open item is in ``signoff/pending`` with its best figure and cause, and
the README's targets table names the run and commit of each figure.
