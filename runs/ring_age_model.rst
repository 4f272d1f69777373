.. ============================================================================
.. ring_age_model.rst
.. Model runs of the ring output age rule
.. ============================================================================

==========================
Ring age rule model runs
==========================

1 Runs
======

The ring model gained the output arbiter of the slice stop with the age
rule of release 1.2 (the interface specification, section 3.2) and a
switch for the order of release 1.1. The ring part of the model checks was
run with four threads and a limit of 300 s each, as ``make model`` runs
them (``MODEL_THREADS=4 MODEL_LIMIT=300``, the ring lines of
``model/check.sh`` with build folder ``/var/cache/bemidji/model_work``).
The whole sequence took 1,645 s. The protocol and pipeline models were not
run again.

The verdicts are listed in the following table. States of a time-out are
the states explored when the limit stopped the verifier.

.. table:: Ring model runs

   ======================  ========  ===========  =====  =====================
   Run                     Expected  States       Time   Result
   ======================  ========  ===========  =====  =====================
   ``ring_any_order``      pass      296,478      4 s    no error
   ``ring_one_slot``       fail      103,491      1 s    deadlock
   ``ring``                pass      > 17 M       300 s  time-out
   ``ring_order_v11``      fail      1,705,417    82 s   bound exceeded
   ``ring_hold_uncapped``  fail      > 17 M       300 s  time-out
   ``ring_hold_kept``      fail      > 17 M       300 s  time-out
   ``ring_count_kept``     fail      > 20 M       300 s  time-out
   ``ring_hold_long``      fail      > 17 M       300 s  time-out
   ======================  ========  ===========  =====  =====================

The summary line was::

   model: 3 passed, 5 failed

2 Order of release 1.1
======================

Under the order of release 1.1 the verifier stopped on the bound. A
one-flit request (``MSG_REQ``) aged while stop 1 held one of its two
request slots. Stop 2 then injected one-flit requests that pass the slice,
and each took the slot that stop 1 freed, so the request pass-through
head was granted three times while the aged request waited for its second
slot. The last lines of the trace read::

   Rule "slice output cycle", h: 0, f: 1, pick: RSP_PASS fired.
   passed:2
   Rule "inject", s: 2, c: REQ, h: 1, f: 3 fired.
   Rule "slice output cycle", h: 0, f: 1, pick: RSP_PASS fired.
   aged message passed by too many others

3 Release 1.2 and its mutants
=============================

The model of release 1.2 explored more than 17 million states in 300 s
and was still growing, so it found no error but cleared nothing. The same
holds for the uncapped hold, which found no deadlock in that time and is
not shown either to deadlock or to be free of it. The mutants with the
hold counter never cleared, with the count kept on a grant and with a hold
of 2 were not caught within the limit.

Earlier trials of the same model, each stopped by the limit, reached
between 8 and 40 million states with the response class cut, with fewer
injecting stops, without the order check and with one watched source. One
trial at a limit of 2 and a hold of 2 stopped on the bound after 2,582,779
states. An aged ``MemWr`` lacked its second slot, and a request
pass-through head that had aged after it took the one free slot before
the hold ran out. At the design constants the hold ends about 14 cycles
after the older request was served and such a head ages only 16 cycles
after the previous one was granted, so the limit was raised to 3 and the
hold cut to 1 in the checked model.

4 Not checked
=============

The bound in cycles (41 cycles at the design constants) is not checked by
any run. The order of one source's messages across the ring, the credit
loop and the registered decision are not modelled.
