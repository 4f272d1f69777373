.. ============================================================================
.. ring_age_model.rst
.. Model runs of the ring output age rule
.. ============================================================================

==========================
Ring age rule model runs
==========================

1 Model
=======

The ring model runs the slice stop's output arbiter of release 1.3, one
cycle per firing, as the ring stop RTL of that release decides it. While
the hold of a class is active, the pass-through head of the class is
granted only if it ranks ahead of every aged local message of the class
that lacks its second slot. The rest of the age rule is that of release 1.2
(the interface specification, section 3.2). The model description
(Protocol models, section 3) gives its cuts and checks.

Grant rule, age order and bound are checked with the slice stop alone on an
open ring. Its downstream buffer frees at most one slot per class in any
cycle, and its upstream offers pass-through messages in any cycle. Deadlock
is checked on a closed ring of three stops that carries requests alone, with
two slots in every buffer, by a liveness property that the ring can drain.
Both rings run at an age limit of 2 and a hold of 2.

2 Runs
======

Every figure in this section comes from one ``make model`` run with
``MODEL_THREADS=4`` and ``MODEL_LIMIT=300``, in a build folder outside the
checkout, on the model files of this record and Rumur v2025.02.02. The whole
run, protocol and pipeline models included, took 656 s on the shared machine
and ended with the following line::

   model: 19 passed, 0 failed

The ring runs of that ``make model`` run are listed in the following table.

.. table:: Ring model runs of release 1.3

   ======================  ==============  ===========  ======  ==============================
   Run                     Expected        States       Time    Result
   ======================  ==============  ===========  ======  ==============================
   ``ring_any_order``      pass            296,478      5 s     no error
   ``ring_one_slot``       fail            175,473      2 s     deadlock
   ``ring_open``           pass            2,758,020    152 s   no error
   ``ring_order_v11``      fail, bound     555,946      12 s    bound exceeded
   ``ring_rule_v12``       fail, bound     952,030      20 s    bound exceeded
   ``ring_bound_v12``      fail, bound     408,379      8 s     bound exceeded
   ``ring_hold_kept``      fail            54,019       0 s     held pass-through head granted
   ``ring_count_kept``     fail            5,516,722    109 s   bound exceeded
   ``ring_hold_long``      fail, hold      1,106        0 s     head held past the hold
   ``ring_closed``         pass            9,973        2 s     no error
   ``ring_hold_uncapped``  fail, liveness  9,967        1 s     ring cannot drain
   ======================  ==============  ===========  ======  ==============================

``ring_open`` fired 18,546,828 rules. A failing run stops on the first error
that it finds, and with four threads the states explored and the trace can
change from one run to the next. An expected result of "fail, bound" admits
only the bound error, "fail, hold" only the hold-length invariant and "fail,
liveness" only a failed liveness property.

3 Cause and fix
===============

The model of release 1.2 could not finish. Its slice stop ran on the whole
ring with responses, at an age limit of 3 and a hold of 1, and the rule run,
the uncapped hold and three mutants stopped at 300 s with 17 to 20 million
states. The slice output cycle was enabled in every state, so the check of
stuck states could never report a deadlock in a slice run. The longer-hold
mutant raised ``AGE_HOLD``, which the checker reads too, so it was a legal
variant. The limit had been raised to 3 on the argument that a limit above
twice the hold keeps a later request head from passing an aged local
request. That is false at any constants, because a head that started to wait
before the local message aged can age while the hold runs.

The model now runs the rule, the order and the bound on the open ring and
deadlock on the closed ring, at a limit of 2 and a hold of 2, and checks
deadlock by liveness. The arbiter's cap ``ARBITER_HOLD`` is apart from the
checker's ``AGE_HOLD``, and the longer-hold mutant changes the cap alone.
The runs of both models are compared in the following table. States of a
time-out are those explored when the limit stopped the verifier.

.. table:: Slice stop runs of release 1.2 and 1.3

   ======================  ======================  ========================
   Run                     Release 1.2 model       Release 1.3 model
   ======================  ======================  ========================
   rule of the release     time-out, > 17 M        pass, 2,758,020 (open),
                                                   9,973 (closed)
   order of release 1.1    fail, 1,705,417         fail, 555,946
   rule of release 1.2     the model itself        fail, 952,030
   bound of release 1.2    not run                 fail, 408,379
   uncapped hold           time-out, > 17 M        fail, 9,967 (liveness)
   hold never cleared      time-out, > 17 M        fail, 54,019
   count kept on a grant   time-out, > 20 M        fail, 5,516,722
   longer hold             time-out, > 17 M (a     fail, 4,277
                           legal variant)
   ======================  ======================  ========================

4 Cuts
======

Each cut of the slice stop runs leaves out part of the design, as follows.

* The open ring leaves out the other stops. Slots freed in any cycle, at
  most one per class as on ``ring_out_credit``, stand for every delay and
  order of the credit loop. A head offered whenever the last one has left
  stands for every pass-through stream.
* The closed ring leaves out responses and has three stops. A hold keeps
  back only the head of its own class, so the request class alone can show
  a deadlock of the hold.
* Two slots per class stand for 4 and 5. Two is the least at which an
  injection and a pass-through differ, and more slots only add states in
  which every aged source of the class is eligible.
* A limit of 2 stands for 16. It gives sources that age in the same cycle,
  one cycle apart and while a hold runs, which are the orders of aging that
  the rule tells apart.
* A hold of 2 stands for 7. It gives a stretch whose second slot returns in
  its last cycle, a stretch that a returned slot ends early and a hold that
  runs out. Terms of the bound that grow with the hold show only at larger
  holds (section 5).
* The turn bits are not kept. Either local message of a class may go first
  in the order of release 1.1, which covers every turn.
* A pass-through head gets its length when it is granted or when a message
  behind it starts to be watched, and a hold count is cleared in a cycle in
  which its class is not short. Neither changes what can follow a state.

Before the last cut the open ring's pass explored 7,488,070 states and ran
past the limit.

5 Bound
=======

A watched message must be granted within ``AGE_LIMIT`` + 2 + *L* +
(``AGE_HOLD`` + 2) x *n* cycles of its arrival. *n* is 1 plus the number of
messages of its class that rank ahead of it and take a slot, aged local
messages and the request head. The bound of release 1.2 had ``AGE_HOLD`` x
*n*, with *n* counting aged local messages only. ``ring_bound_v12`` checks
it against the rule of release 1.3 and fails at *n* = 1 (section 6.1). A
three-flit request head is in progress as ``MSG_REQ`` ages, a stretch of two
cycles follows, and a two-flit ``LINE`` granted in the last cycle of the
stretch keeps the link one cycle after the request slots have returned.
``MSG_REQ`` waits 7 cycles against a bound of 6.

The corrected bound holds in ``ring_open``. Variants of it were run by hand
with the same verifier options, several at a time, so their times are
longer than alone. The two at a hold of 5 ran past the limit of ``make
model``. The variants are listed in the following table.

.. table:: Bound variants run by hand

   ====  ====================================  ============  ===========  ======
   Hold  Change to the corrected bound         Result        States       Time
   ====  ====================================  ============  ===========  ======
   2     first term 1                          pass          2,758,020    104 s
   2     first term 0                          fail, bound   551,833      14 s
   2     ``AGE_HOLD`` + 1 in each stretch      fail, bound   2,214,061    80 s
   2     ``AGE_HOLD`` + 1 in each stretch of   pass          2,644,282    77 s
         a request
   2     first term 1 and ``AGE_HOLD`` + 1 in  fail, bound   410,757      5 s
         each stretch of a request
   2     request head not counted in *n*       pass          2,400,956    96 s
   3     none                                  pass          5,459,612    164 s
   3     request head not counted in *n*       pass          4,743,736    146 s
   5     none                                  pass          14,932,954   418 s
   5     request head not counted in *n*       fail, bound   11,732,352   415 s
   ====  ====================================  ============  ===========  ======

The term of each stretch must be ``AGE_HOLD`` + 2. With + 1 a watched
``LINE`` waits out two three-flit request heads, each granted in the last
cycle of one of its stretches (section 6.8). The first term must be at least
1. With 0 the trace of section 6.1 fails the corrected bound too.

The request head has to be counted in *n* only from a hold of 5. The head is
granted as soon as one slot is free, so the stretch before it lasts at most
``AGE_HOLD`` - 1 cycles, and the stretch after it is the watched message's
own. The two stretches and the lock at the end take 2 x ``AGE_HOLD``
cycles besides *L*, against ``AGE_HOLD`` + 4 when the head is not counted.
At a hold of 5, ``MSG_REQ`` with ``LINE`` and a one-flit request head ahead
of it waited 13 cycles after aging against 12.

At the model's constants the bound also holds with a first term of 1, or
with ``AGE_HOLD`` + 1 in the stretches of a request, whose other class is at
most two flits long. Both together fail. The corrected bound is kept whole,
because the head term is seen only at larger holds and the tighter variants
were not run beyond a hold of 2. At the design constants it gives
16 + 2 + 9 + 9 x 3 = 54 cycles, for a one-flit request behind a line, a
one-flit response, a three-flit request head and a ``MemWr``. The bound of
release 1.2 gave 41.

6 Counterexamples
=================

The traces of the failing runs are given below as cycle tables. Q and S are
the free request and response slots downstream at the start of the cycle.
Hold is the request hold count at the start of the cycle, except in section
6.8. Freed names the class of a slot freed at the end of the cycle, and the
notes give arrivals before the cycle and agings at its end. None of the
traces depends on a turn bit.

6.1 Bound of release 1.2
------------------------

The trace of ``ring_bound_v12`` is listed in the following table.
``MSG_REQ`` must go by cycle 6 under the bound of release 1.2 and by cycle
8 under the corrected bound.

.. table:: Trace of ring_bound_v12

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                         0     RSP_PASS, 1 flit           both heads offered, MSG_REQ
                                                                         arrives
   1      2   1                         0     REQ_PASS, 1 of 3           LINE arrives, MSG_REQ ages
   2      1   1   MSG_REQ               0     REQ_PASS, 2 of 3           MSG_REQ lacks its second
                                                                         slot
   3      1   1   MSG_REQ, LINE         0     REQ_PASS, 3 of 3           LINE lacks its second slot
   4      1   1   MSG_REQ, LINE         0                         S      stretch cycle 1
   5      1   2   MSG_REQ, LINE         1     LINE, 1 of 2        Q      stretch cycle 2, LINE
                                                                         eligible
   6      2   1   MSG_REQ               0     LINE, 2 of 2               MSG_REQ eligible, link
                                                                         locked, bound of 6 passed
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.2 Rule of release 1.2
-----------------------

The trace of ``ring_rule_v12`` is listed in the following table. The aged
``MSG_REQ`` lacks its second slot, the request head ages a cycle later, is
the oldest eligible source under release 1.2 and takes the one free slot,
and the hold restarts. Under release 1.3 the head is held in cycle 3.

.. table:: Trace of ring_rule_v12

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                         0     WRITEBACK, 1 of 3          WRITEBACK and MSG_REQ arrive
   1      1   2                         0     WRITEBACK, 2 of 3          request head offered,
                                                                         MSG_REQ ages
   2      1   2   MSG_REQ               0     WRITEBACK, 3 of 3          MSG_REQ lacks its second
                                                                         slot, the head ages
   3      1   2   MSG_REQ, REQ_PASS     1     REQ_PASS, 1 of 3           head takes the one free slot
   4      0   2   MSG_REQ               0     REQ_PASS, 2 of 3           hold restarted
   5      0   2   MSG_REQ               0     REQ_PASS, 3 of 3
   6      0   2   MSG_REQ               0                         Q
   7      1   2   MSG_REQ               1     RSP_PASS, 1 of 2    Q      response head offered
   8      2   1   MSG_REQ               0     RSP_PASS, 2 of 2           MSG_REQ eligible, link
                                                                         locked, bound of 8 passed
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.3 Order of release 1.1
------------------------

The trace of ``ring_order_v11`` is listed in the following table. Without
the age rule a new request head goes ahead of the aged ``WRITEBACK``
whenever a slot is free, and this repeats without end.

.. table:: Trace of ring_order_v11

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                               REQ_PASS, 1 flit           request head offered,
                                                                         WRITEBACK arrives
   1      1   2                                                          WRITEBACK ages
   2      1   2   WRITEBACK                                              WRITEBACK lacks its second
                                                                         slot
   3      1   2   WRITEBACK                                       Q
   4      2   2   WRITEBACK                   REQ_PASS, 1 of 3           new head goes first in the
                                                                         order of release 1.1
   5      1   2   WRITEBACK                   REQ_PASS, 2 of 3
   6      1   2   WRITEBACK                   REQ_PASS, 3 of 3
   7      1   2   WRITEBACK
   8      1   2   WRITEBACK                                              bound of 8 passed
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.4 Hold never cleared
----------------------

The trace of ``ring_hold_kept`` is listed in the following table. The
arbiter's hold count stays at 2 after ``MSG_REQ`` is granted, so the aged
request head behind ``WRITEBACK`` is granted in cycle 5 while the checker's
hold is active. The run stops on the grant rule.

.. table:: Trace of ring_hold_kept

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                         0     REQ_PASS, 1 flit           request head offered,
                                                                         MSG_REQ arrives
   1      1   2                         0                                WRITEBACK arrives, MSG_REQ
                                                                         ages
   2      1   2   MSG_REQ               0                                new head offered, WRITEBACK
                                                                         ages
   3      1   2   MSG_REQ, WRITEBACK    1                         Q      head ages
   4      2   2   MSG_REQ, WRITEBACK,   2     MSG_REQ                    hold count not cleared
                  REQ_PASS
   5      1   2   WRITEBACK, REQ_PASS   2     REQ_PASS                   checker's hold is 0 and
                                                                         active, head granted
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.5 Wait count kept on a grant
------------------------------

The trace of ``ring_count_kept`` is listed in the following table. Each new
``MSG_REQ`` is aged from its arrival and keeps the first rank, so it goes
ahead of ``WRITEBACK`` whenever two slots are free.

.. table:: Trace of ring_count_kept

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                         0     REQ_PASS, 1 flit           request head offered,
                                                                         MSG_REQ arrives
   1      1   2                         0                         Q      WRITEBACK arrives, MSG_REQ
                                                                         ages
   2      2   2   MSG_REQ               0     MSG_REQ                    count stays at the limit,
                                                                         WRITEBACK ages
   3      1   2   MSG_REQ, WRITEBACK    0                                next MSG_REQ is aged and
                                                                         first at once
   4      1   2   MSG_REQ, WRITEBACK    1                         Q
   5      2   2   MSG_REQ, WRITEBACK    0     MSG_REQ
   6      1   2   MSG_REQ, WRITEBACK    0                                next MSG_REQ arrives
   7      1   2   MSG_REQ, WRITEBACK    1                         Q
   8      2   2   MSG_REQ, WRITEBACK    0     MSG_REQ
   9      1   2   WRITEBACK             0                                bound of 8 from cycle 1
                                                                         passed
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.6 Longer hold in the arbiter
------------------------------

The trace of ``ring_hold_long`` is listed in the following table. After
cycle 4 the checker's hold has run, and the arbiter, with a cap of 3, would
still hold a request head.

.. table:: Trace of ring_hold_long

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   0      2   2                         0     REQ_PASS, 1 flit           request head offered
   1      1   2                         0     MSG_RSP                    MSG_RSP and WRITEBACK arrive
   2      1   1                         0                                WRITEBACK ages
   3      1   1   WRITEBACK             0                                WRITEBACK lacks its second
                                                                         slot
   4      1   1   WRITEBACK             1                                after it the count is 2 and
                                                                         the arbiter still holds
   =====  ==  ==  ====================  ====  ==================  =====  ============================

6.7 Uncapped hold
-----------------

The trace of ``ring_hold_uncapped`` on the closed ring is listed in the
following table. Each stop column gives its request buffer, head first.
After step 13 the aged ``WRITEBACK`` lacks its second slot at stop 1 and
holds P without end. M waits for a slot at stop 2, B for one at stop 0, and
A and W1 wait behind them, so the ring cannot drain. With the cap, P goes
after two held cycles.

.. table:: Trace of ring_hold_uncapped

   ====  ====================================  =======  =======  =======
   Step  Move                                  Stop 0   Stop 1   Stop 2
   ====  ====================================  =======  =======  =======
   1     stop 1 injects A for stop 0                             A
   2     WRITEBACK and MSG_REQ arrive                            A
   3     cycle, WRITEBACK W1 for stop 2, flit           W1       A
         1 of 3
   4     cycle, flit 2, MSG_REQ ages                    W1       A
   5     cycle, flit 3, MSG_REQ lacks its               W1       A
         second slot
   6     next WRITEBACK arrives, cycle                  W1       A
   7     stop 2 injects P for stop 1           P        W1       A
   8     stop 2 passes A on                    P A      W1
   9     stop 1 injects B for stop 0           P A      W1       B
   10    cycle, P held, WRITEBACK ages         P A      W1       B
   11    stop 1 passes W1 on                   P A               B W1
   12    cycle, MSG_REQ M for stop 2, P ages   P A      M        B W1
   13    next MSG_REQ arrives                  P A      M        B W1
   ====  ====================================  =======  =======  =======

6.8 Term of each stretch
------------------------

The trace of the run by hand with ``AGE_HOLD`` + 1 in each stretch is
listed in the following table from the cycle in which ``LINE`` ages. Hold is
the response hold count here. The bound after aging is 2 + 4 + 3 x 2 = 12
cycles, and ``LINE`` cannot go before cycle 19.

.. table:: Trace of the per-stretch term AGE_HOLD + 1

   =====  ==  ==  ====================  ====  ==================  =====  ============================
   Cycle  Q   S   Aged, oldest first    Hold  Granted             Freed  Note
   =====  ==  ==  ====================  ====  ==================  =====  ============================
   5      1   1   WRITEBACK, MSG_RSP    2     RSP_PASS, 1 of 2           response hold has run, LINE
                                                                         ages with L = 4 and n = 2
   6      1   0   WRITEBACK, MSG_RSP,   0     RSP_PASS, 2 of 2
                  LINE
   7      1   0   WRITEBACK, MSG_RSP,   0                         S
                  LINE
   8      1   1   WRITEBACK, MSG_RSP,   1     REQ_PASS, 1 of 3    S      request head not aged,
                  LINE                                                   request hold has run
   9      0   2   WRITEBACK, MSG_RSP,   0     REQ_PASS, 2 of 3           MSG_RSP and LINE eligible,
                  LINE                                                   link locked
   10     0   2   WRITEBACK, MSG_RSP,   0     REQ_PASS, 3 of 3
                  LINE
   11     0   2   WRITEBACK, MSG_RSP,   0     MSG_RSP                    ranks ahead of LINE
                  LINE
   12     0   1   WRITEBACK, LINE       0                         Q      second stretch of LINE
   13     1   1   WRITEBACK, LINE,      1     REQ_PASS, 1 of 3    S      aged head, request hold has
                  REQ_PASS                                               run
   14     0   2   WRITEBACK, LINE       0     REQ_PASS, 2 of 3    Q      LINE eligible, link locked
   15     1   2   WRITEBACK, LINE       0     REQ_PASS, 3 of 3    Q
   16     2   2   WRITEBACK, LINE       0     WRITEBACK, 1 of 3          ranks ahead of LINE
   17     1   2   LINE                  0     WRITEBACK, 2 of 3
   18     1   2   LINE                  0     WRITEBACK, 3 of 3          bound of 12 after aging
                                                                         passed
   =====  ==  ==  ====================  ====  ==================  =====  ============================

7 Counterexamples in the testbench
==================================

Each counterexample of section 6 has a testbench case at the design
constants in the patch's ``+test=ring_age`` run. The cases were run in the simulator on the patched
RTL of release 1.3, on that of release 1.2 and on copies of the 1.3 RTL
with each mutant made by hand, with the testbench of the patch. The
following table gives each case and what it does on the faulty design.

.. table:: Counterexamples and their testbench cases

   ============================  ======================================  ====================================
   Counterexample                Testbench case                          Faulty design
   ============================  ======================================  ====================================
   6.2 rule of release 1.2       ``age_order_case``, both schedules      1.2 patch fails: 2 grants out of
                                                                         order in a hold, a ``MemWr`` 30
                                                                         cycles against its bound of 27
   6.3 order of release 1.1      the waves of ``ring_age``               1.1 RTL fails: 169 cycles (bench of
                                                                         release 1.2, not run again)
   6.4 hold never cleared        the exact-hold cases, with a second     head 4 cycles early, fails
                                 head after the first one's grant
   6.5 count kept on a grant     every phase                             the ring stalls, fails
   6.6 longer hold               the exact-hold cases                    fails by one cycle
   6.7 uncapped hold             the exact-hold cases                    the hold never ends, fails
   6.1 bound of release 1.2      ``MemRd`` aged under a three-flit       bench with the bound of release 1.2
                                 pass-through request                    fails: ``MemRd`` 26 cycles against
                                                                         25
   6.8 term of each stretch      ``DataS`` behind two stretches          bench with ``RING_AGE_HOLD`` + 1 for
                                                                         each stretch fails: ``DataS`` 39
                                                                         cycles against 38
   ============================  ======================================  ====================================

The traces of sections 6.1 and 6.8 show where a weaker bound fails under
the rule of release 1.3, and no fault of the design. Their cases scale the
traces to the design constants, and every message leaves in the cycle that
the rule gives. The ``MemRd`` waits 26 cycles, against 25 under the bound
of release 1.2 and 27 under the corrected bound, and the ``DataS`` waits
39, against 38 with ``AGE_HOLD`` + 1 for each stretch and 40 under the
corrected bound. Each case checks that its message exceeds the weaker bound
and stays within its own, so a testbench that checked the weaker bound
fails on it. The RTL of release 1.2 gives the same cycles in both cases.
The testbench checks a message's own bound from the cycle in which it ages,
as the model does, so a hold that ran out before that cycle does not exempt
it.

8 Runs of release 1.2
=====================

The model of release 1.2 was run with the ring runs of ``make model``
alone, at a limit of 3 and a hold of 1 with the slice stop on the whole
ring. Only the order of release 1.1 finished, failing the bound after
1,705,417 states in 82 s. A trial at a limit of 2 and a hold of 2 stopped
on the bound after 2,582,779 states, on the miss that section 6.2 shows.
That model is replaced by the one of this record.

9 Not checked
=============

The corrected bound is checked at holds of 2 (``make model``), 3 and 5 (by
hand), not at the design constants. The registered decision one cycle
ahead, the credit loop, responses on the closed ring and rings of more than
three stops are not modelled.
