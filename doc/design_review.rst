.. ============================================================================
.. design_review.rst
.. Review findings on the plan, with fixes and tests
.. ============================================================================

============================
Bemidji-LLC design review
============================

The plan was reviewed by working concrete cases through it, and the
following table lists every fault shown, with its fix and the test or run
that covers it. R1 to R14 come from the first review, S1 to S6 from a second
reading of the revised plan, M1 and M2 from the model checking of the
protocol and the pipeline, T1 to T16 from a review of the revised plan
against the design as built and measured, and P1 to P5 from a review of the
plan of release 1.1 against the requirements, E1 to E8 from a review of
the plan of release 1.2 (the ring age rule), and G1 to G5 from a review of
the plan of release 1.3 (the ring age rule proven, and its ECO redone), and
H1 to H5 from a review of the plan of release 1.4 (the ring stop's input
buffers with a head for each kind, data flits taken as they arrive, and the
miss and fill queue's entries served in rotation). A bench case to add is a directed testbench case that the
finding needs and the testbench does not have yet.

.. table:: Review findings

   ==== ============================================== ======== ================================================ ==============================
   Id   Failing case                                   Severity Fix                                              Covered by
   ==== ============================================== ======== ================================================ ==============================
   R1   With lookups fixed to odd cycles and update    serious  A lookup may take the macros in any cycle. Each  ``+test=phases`` (every hit at
        writes to even ones, a hit that arrived in the          update is written in the next cycle without a    12 cycles in both phases), the
        wrong phase waited a cycle and took 12 cycles,          lookup, and a bypass of one entry in the array   Murphi pipeline model (``make
        which left no margin.                                   stage covers the update not yet written (M2).    model``)
   R2   Cores 0 and 1 (group 0) read a line, core 0    serious  The fast path is taken only when the presence    ``+test=coherence``, the
        sends ``GetM``, sees only its own group marked          vector is empty. Otherwise ``Inv`` goes to every Murphi message model with two
        and becomes owner without ``Inv``, and core 1           core of every marked group except the requester. cores in one group
        keeps a stale copy.
   R3   While a miss invalidates its victim, a         serious  The entry records the victim's address, and the  ``+test=coherence`` (a request
        ``GetS`` to the victim hits the old tag and             victim and the requested line are both busy      to the victim during eviction
        sets a group bit that the fill then erases, so          until the fill has written the new tag.          gets ``Retry``), the Murphi
        a later ``GetM`` skips that core.                                                                        message model
   R4   With two flits of credit held back, every stop serious  Multi-flit messages first got an n + 3 flit      ``+test=ring``, the Murphi
        can hold a three-flit message at the head of            rule. That rule was replaced by message slots    message model on a ring of
        its buffer with two flits free downstream, and          (S1).                                            three stops
        the request class stops on the whole ring.
   R5   Dirty victim data waiting for request credits  serious  Victim data has a writeback buffer of two lines  ``+test=writeback`` (request
        fills the response buffer, so no read can               of its own.                                      credits withheld while read
        issue and requests back up onto the ring.                                                                hits continue)
   R6   A core reset of one slice alone loses the      serious  ``rst_n`` is the processor's core reset,         ``+test=reset_core`` (ring,
        flits in its buffers, leaves the credit counts          asserted at every ring stop, core and memory     core and memory models reset
        of both links in disagreement and erases                controller together. The specification states    together, in mid-traffic)
        ownership that cores still hold.                        that a slice is not reset alone.
   R7   The express stages took the core reset, so     serious  The express stages take no reset and keep        ``+test=reset_core``
        words in flight and words arriving during the           forwarding.                                      (continuous express traffic,
        reset were lost on a channel that has no                                                                 four cycles, no loss), the
        handshake.                                                                                               four-state run
   R8   With way mask 0x0001 and a miss outstanding in serious  A miss that finds no way gets ``Retry`` before   ``+test=regs``
        a set, a second miss to that set takes an               it takes an entry. A write that would make
        entry and finds no way to evict. A mask of              ``WAY_MASK`` zero answers SLVERR and keeps the
        zero fails on every miss.                               old value.
   R9   The core reset stopped ``axi_clk``, so no      serious  The AXI reset resets the divider and holds the   the four-state run from
        AXI4-Lite register saw an edge during reset             clock gate open, so the AXI4-Lite domain sees    power-up, ``+test=reset_axi``
        and the handshake outputs were unknown at the           every ``clk`` pulse while in reset. The core
        first divided edge.                                     reset does not touch the divider.
   R10  With bank 3's eastbound express register 99 um serious  Each express register sits near the edge that it flat timing in all four bank
        from the edge that it drives, its output could          drives. Budgets count from the mean clock        contexts
        reach ``exp_e_out`` after the slice's 375 ps            arrival, and 0.50 ns outside each side of the
        budget.                                                 bank leaves 0.125 ns for the top's buffers and
                                                                the skew.
   R11  Only the 595 ps ceiling was given, so an end   serious  The clock budget is 250 ps from the root to each flat timing and its clock
        bank's late sinks, with a port register                 bank clock pin and 250 ps inside. Port registers report across both levels
        clocked to match them, left the ring outputs            sit at the mean arrival, ring registers within
        or the bank command inputs short.                       20 um of their pins, and useful skew is used
                                                                only inside a level.
   R12  Two ring buffers, a five-line response buffer  serious  The depths are stated. The first synthesis       the first synthesis count
        and the miss and fill queue come to about               counts the top, ``MFQ_DEPTH`` is set within 8 to
        9,500 flops, so the top is nearer 25,000 cells          24 to come nearest the estimate, and the planned
        than 16,000.                                            size is corrected.
   R13  Rotated 128x64 macros put their M4 pins on a   serious  The tag, directory and pseudo-LRU macros form    the floorplan check of macro
        horizontal edge, reachable only by vias from            one unrotated row along the north side of the    orientation, the placed layout
        M5, and two unrotated facing columns of six             spine centre, in facing pairs around narrow      picture
        are 130 um tall, more than the 74 um spine.             channels.
   R14  A beat is two code words, so lanes decoded in  minor    Two decoders and two encoders sit in the north   the first synthesis count of
        their own channels would need four decoders             strip, shared by both halves.                    the bank
        and four encoders per bank.
   S1   Under flit counting, one-flit messages split   serious  Credits count message slots, 4 request slots of  the Murphi message model,
        the reserved flit space, so each buffer can             3 flits and 5 response slots of 2 flits. A       ``+test=ring``
        keep one or two free flits while every head is          message is injected with two free slots and
        a three-flit message that needs three, and the          passes with one.
        ring deadlocks.
   S2   An AXI reset alone erased the                  serious  Every configuration register is in the ``clk``   ``+test=reset_axi`` (registers
        memory-controller node table and the way mask           domain and is reset by ``rst_n`` only. The AXI   and cache traffic unchanged by
        while cache traffic ran.                                reset clears only the slave's transfer state and the AXI reset alone)
                                                                the divider.
   S3   Because the classes are not ordered, ``Inv``   serious  Rules for cores (the interface specification,    ``+test=coherence``, the
        overtaking ``DataS`` left the requester                 section 5.3). A core with ``GetS`` pending       Murphi message model
        caching invalidated data, and a forward                 answers ``Inv`` and uses the data once without
        overtaking ``DataM`` found no line at the new           caching it. A core with ``GetM`` pending holds a
        owner, leaving a stale copy.                            forward until ``DataM`` has arrived. The Murphi
                                                                model delivers both classes unordered.
   S4   A ``PutM`` that crossed a forward could leave  serious  ``FwdAck`` is removed. The owner answers every   ``+test=coherence``, the
        the line waiting for a ``FwdAck`` that never            forward with ``FwdData`` until it receives       Murphi message model
        came, or write stale data over the forwarded            ``WbAck``, ``FwdData`` is written as dirty, and
        line.                                                   a ``PutM`` from a core that is not the owner
                                                                gets ``WbAck`` and its data is discarded.
   S5   Six-flit buffers under the n + 3 rule let the  serious  5 response slots of 2 flits and 4 request slots  ``+test=workload`` against a
        slice inject a line only with five flits free           of 3 flits. The credit loop leaves two response  downstream stop model with the
        downstream, which cut read-hit throughput to            slots free at a line every two cycles.           real credit loop
        half or less.
   S6   Holding the clock gate open as soon as the AXI serious  The AXI4-Lite registers see the reset at         ``+test=reset_axi`` (reset in
        reset was asserted clocked AXI4-Lite registers          ordinary divided edges first, and the gate is    each cycle of a transfer), the
        that were not yet reset at twice the rate that          held open four cycles later.                     four-state run
        their paths are timed for, in the middle of a
        transfer.
   M1   A miss recalls dirty victim V and sends MemWr  serious  The memory controller performs MemRd and MemWr   the Murphi message model, the
        V, then MemRd X. A later miss evicts X and              to one line in the order in which it receives    case model_mem_order of
        sends MemRd V, which overtakes the queued               them, and the ring keeps one class between two   +test=coherence
        MemWr V at the controller, so V is refilled             nodes in order (the interface specification,
        with old data.                                          section 3.2).
   M2   A bypass looked up at the compare stage misses serious  The bypass is applied in the array stage. One    the Murphi pipeline model
        an update that was written in that cycle, so            update register suffices, since lookups are two
        the lookup uses the stale raw read.                     cycles apart and each update waits at most one
                                                                cycle.
   T1   Five response lines sustain one read every two serious  The specification, section 4.1, states the       ``+test=workload`` (34.15
        cycles only if a line counts as free in the             release rule, which the design follows, and that GB/s)
        cycle its last flit is taken and the                    the margin is zero.
        reservation sees that in the same cycle. A
        rule one cycle later holds the rate below 34
        GB/s.
   T2   A hit that arrives one cycle after another     minor    The specification, section 4.2, states that the  ``+test=phases`` (spacings of
        request finds the pipeline busy, because                12 cycles hold for a request that finds the      2 to 16 cycles in both
        lookups are two cycles apart, and takes 13              pipeline free and the output and a credit free,  phases); bench case to add: a
        cycles.                                                 and that a request one cycle behind another      request one cycle behind
                                                                waits a cycle. The throughput run sends one      another takes 13 cycles
                                                                request every two cycles.
   T3   A core sends GetM for a line while its PutM    serious  A rule for cores (the interface specification,   the Murphi message model,
        for that line still awaits an answer. The PutM          section 5.3): no GetS or GetM for a line while   whose cores keep one open
        gets Retry, the GetM makes the core owner               its PutM awaits WbAck or Retry, and no GetS or   request each, writebacks
        again, and the PutM sent again overwrites the           GetM for a line that the core owns.              included; bench case to add
        line that the core now holds.
   T4   The bank section still gave the 132 um first   minor    The specification, sections 8.1, 8.2 and 8.4,    the floorplan check (53.9%),
        cut, its macro share and a north pin pitch of           gives the built bank: 118.8 x 236.25 um, macros  the bank's LEF abstract
        0.244 um, none of which the built bank has.             45%, utilization 53.9% routed, north pins on M3
                                                                at 0.205 um.
   T5   The credit loop was one slot off. Three        minor    The specification, section 5, gives the          ``+test=workload`` with the
        response slots are held when each line is               seven-cycle loop and the zero margin. Listed as  real credit loop; the delay by
        decided, so exactly two are free and one                a known weakness (section 12); a sixth response  passing responses is not
        passing response delays the next line.                  slot is not taken.                               tested
   T6   The raw data was said to run up the channels   minor    The specification, section 8.2, gives the layers the bank's detailed routing, 0
        on M5, which the routed bank does not show.             that the router chose: M4 and M6 across the      violations
                                                                bank, M3 and M5 in the channels, M6 over the
                                                                columns, no violations.
   T7   ``axi_phase`` and ``ring_node_id`` had no      minor    ``axi_phase`` is a ``clk`` output with the       the sign-off constraint and
        budget, so their paths outside the slice were           ring's 515 ps, and ``ring_node_id`` a static     port checks
        not bounded.                                            strap timed with the same budget, registered
                                                                once under its pins (the specification, section
                                                                7.1, and the integration notes).
   T8   While the AXI reset holds the gate open,       serious  The master must be held in reset by the same     ``+test=reset_axi`` checks
        ``axi_phase`` stays high, so a master that              ``axi_rst_n`` or must ignore ``axi_phase`` while ``axi_phase`` through the
        uses it as an enable runs at the full ``clk``           ``axi_rst_n`` is low (the interface              reset; the rule binds the
        rate during the reset.                                  specification, section 6.2, and the integration  master and is not tested
                                                                notes).
   T9   The specification said that an access in the   serious  The specification, section 7.3, follows the      ``+test=reset_core`` (a
        first cycle after a reset waits, while the              interface. The integration notes state that a    request in cycle r+3)
        interface drops flits before cycle r+3.                 neighbour sends its first flit no earlier than
                                                                r+3 and that all stops leave the reset in the
                                                                same cycle.
   T10  The outcome of an AXI4-Lite transfer in flight minor    The interface specification, section 6.2: a core ``+test=reset_axi`` (reset in
        at a reset was not given.                               reset resets the registers anyway and an         each cycle of a write and a
                                                                accepted write's B may or may not be sent; under read), ``+test=reset_core`` (a
                                                                an AXI reset alone a write whose data has        read posted during the reset)
                                                                reached its register takes effect, and whether
                                                                it has is not defined.
   T11  Register writes during traffic had no rule: a  minor    ``MC_NODE`` entries change only while no memory  ``+test=regs`` (node table at
        changed ``MC_NODE`` entry can split ``MemWr``           traffic for their addresses is in flight. A      rest); the same-cycle case is
        and ``MemRd`` of one line over two                      ``WAY_MASK`` write in the same cycle as a victim not tested
        controllers, and a ``WAY_MASK`` write can meet          choice may or may not apply to it (the interface
        a victim choice.                                        specification, section 7).
   T12  The fix of R1 in this table still gave a       minor    The documents give one entry, this table's R1    the Murphi pipeline model
        bypass of two entries, which the design does            included.
        not have.
   T13  The AXI reset table labelled four cycles as    minor    The row reads 4 cycles, two ordinary divided     none needed
        four divided edges.                                     edges (the specification, section 7.3).
   T14  Timing figures on SRAM paths were given as     minor    The specification, section 4.2, and the budget   sign-off timing with the SRAM
        firm, though the SRAM models have a typical             record mark them as estimates. Sign-off derates  derate
        corner only.                                            the SRAMs by 10%.
   T15  A pass-through stream that fills the output    minor    None. Listed as a known weakness (the            not tested
        link in every cycle can starve the slice's              specification, section 12). Deadlock freedom
        injected messages, because nothing limits               does not depend on it.
        their age.
   T16  ``MFQ_DEPTH`` was not recorded as 8, and the   minor    The specification, sections 2 and 8.3, records   the first synthesis counts
        count that chose it was not given.                      ``MFQ_DEPTH`` = 8: the first synthesis counted
                                                                65,666 cells with 16 entries, and 8 entries gave
                                                                59,897.
   P1   The 1.1 plan adds clock gates to the bank. The serious  No clock gate is added to the bank. Release 1.1  the bank's bench and the
        bank's registers have no enable by design, and          changes the bank's layout alone (hold and repair equivalence of its netlist
        its read path loads zeros when idle, so no              buffers, threshold flavours), with the same RTL, with its RTL, bank_r11, slice_r18
        register ever holds its value, and no gate can          function, outline and frozen constraint set.
        be added that the bank's bench would pass.
   P2   The plan counted on clock gates to add at the  minor    Release 1.1 adds and removes no clock gate at    the clock gate count against
        top, but the top was already gated: synthesis           the top. Its savings come from the layout:       slice_r17's 1,940, slice_r18
        infers 1,899 clock gates there (slice run r3),          buffers, cell area and threshold flavours.
        and the release layout slice_r17 holds 1,940,
        so no saving by gating is left.
   P3   A gate stage in the bank adds its delay to the serious  No gate stage in the bank (P1). The bank's tree  flat timing and the
        bank's clock insertion, 237.9 to 239.3 ps of            stays as the flow builds it, and flat timing     ``clock_tree`` target check,
        the frozen 0.25 ns in the release run, and a            holds insertion, skew and hold across both       bank_r11, slice_r18
        tree that balanced it would move the gated              levels in every bank context.
        registers against the rest and against the
        top, where flat hold keeps 12.8 ps (release
        run).
   P4   The flow times the functional mode alone, so   serious  Each margin is taken from the measured gap       sign-off and flat timing in
        hold buffers taken out against its hold margin          between the flow's timer, sign-off in both       both modes at FF, the
        can break shift, where hold binds at the top:           modes and flat timing at FF. The bank's falls    ``buffers`` target check,
        sign-off reads +9.2 ps in shift and +12.8 ps            from 25 to 16 ps (bank_r11). The top keeps       bank_r11, slice_r18
        in the functional mode at FF (slice_r17).               15 ps, since sign-off reads shift 2.5 ps under
                                                                the functional mode there (slice_r18, trial 4).
                                                                Every mode keeps at least 5 ps.
   P5   The power figure rested on the bank bench's    serious  A project script (``scripts/power``) measures    the ``power`` target check,
        stimulus: each bank counted the 80.1 mW of the          the slice with its four banks under the top's    bank_r11, slice_r18
        first random run of its own bench (bank_r10),           workload, and ``make targets`` runs it as the
        so the slice's 409.0 mW (slice_r17) was not             check ``power``.
        that of the top's workload, and a saving in
        1.1 could not be set against it.
   E1   An aged local message with one slot free never serious  While an aged local message lacks its second     ``+test=ring_age`` phases (b),
        went: a one-flit pass-through stream sent on            slot, the pass-through head of its class is held one-flit streams on every
        every returned credit took each slot, so the            for at most RING_AGE_HOLD (7) cycles, which      credit, and the ring model's
        message that needs two waited without limit.            keeps a ring with one free slot moving.          bound
   E2   The planned model bounded the wait only while  serious  The model bounds the grants that other messages  ``make model`` (the 1.1 order
        the class had its slots, and the planned                of the class take while a message is aged, with  fails with a trace; the 1.2
        streams always left two slots free, so neither          no condition on slots; the bench adds one-flit   run times out, a listed miss),
        could see E1.                                           streams.                                         ``+test=ring_age``
   E3   One count per class let a second waiting       serious  One count for each local source and one for the  ``+test=ring_age`` with
        message wait twice the bound.                           request pass-through head, each cleared by its   several local sources waiting
                                                                own grant, with the oldest aged source first and at once
                                                                the bound stated per message.
   E4   An extra select level on the grant path (the   serious  The age decision is registered a cycle ahead, so the ECO's setup at SS: +9.0
        top's worst, +10.0 ps) would end at -14 to -43          the RTL adds only an AND to each source valid.   ps in run eco_r2 (run
        ps.                                                     The ECO keeps the routed arbiter and masks each  record ring_age_eco)
                                                                routed valid net through one new gate; flavour
                                                                swaps of cells on the late paths win the gate's
                                                                delay back, with no cell moved.
   E5   The pass-through loss was claimed per period,  minor    The loss is stated per aged local message.       ``+test=ring_age`` with
        but two aged local messages take two grants.                                                             several local sources
   E6   The reset test could not be built as written:  minor    The slice and its ring neighbours are reset      ``+test=ring_age_reset``
        the stop sends nothing until the sweep ends,            together while a local message waits, and the
        and a slice is never reset alone.                       first messages after the sweep are checked.
   E7   The new registers would come with clock gates  minor    The ECO joins any new gate's test enable to      the ECO patch report
        whose test enable the floorplan step joins to           scan_en. Synthesis gated none of the 47 new
        scan_en, and the ECO skips that step.                   registers, so the ECO adds no clock gate.
   E8   Limits from the patch's synthesized size do    minor    The bounds on cells added and nets rerouted come the goals of the ECO sign-off
        not measure the ECO.                                    from the ECO script's own lists plus a stated    configuration
                                                                allowance.
   G1   No slice run of the ring model could report a  serious  Deadlock runs use a closed ring of three stops   ``make model``
        deadlock: the slice's output cycle was enabled          with the request class alone and two slots a     (``ring_hold_uncapped`` fails
        in every state, and a credit that can always            buffer, checked by a liveness property that the  by liveness, ``ring_closed``
        return hid the deadlock of the uncapped hold.           ring drains. Slots freed in any cycle are left   passes)
                                                                to the open ring of the bound runs.
   G2   The longer-hold mutant raised a constant that  serious  The arbiter's cap is a constant of its own, and  ``make model``
        the checker reads too, so it was a legal                the mutant raises it alone against an invariant  (``ring_hold_long``), the
        variant and could not fail.                             that a held head is released once the checker's  bench's exact-hold cases
                                                                hold has run.
   G3   The 1.2 rule misses its per-message bound: an  serious  Release 1.3 grants a held head only if it ranks  ``+test=ring_age`` phase
        aged ``MemWr`` lacking its second slot waits            ahead of every aged local message of its class   ``age_order_case`` (fails on
        27 cycles against 25 when a head that aged              lacking its second slot. The bench and the model 1.2, passes on 1.3), the
        later takes the one returned slot.                      check the rule at every grant and every wait     model's rule and bound runs
                                                                against its own bound. The bound's derivation    (``ring_rule_v12`` and
                                                                needed the head ranked ahead and a lock after    ``ring_bound_v12`` fail,
                                                                each stretch, so it reads LIMIT + 2 + L +        ``ring_open`` passes),
                                                                (HOLD + 2) x n (interface, section 3.2).         the ``ring_age`` cases of
                                                                                                                 the model's bound traces
                                                                                                                 (fail on the weaker bounds)
   G4   The ECO's targets were set before the cause of minor    The timing stage groups the endpoints under zero the ECO run record of release
        its setup loss was known.                               by cause before any swap, the new leaf buffers   1.3 and the goals of the ECO
                                                                hang on branches with slack, and only cells of   sign-off configuration
                                                                failing paths change flavour, with a recovery
                                                                pass. Resized cells 735 and top SLVT 2.2%
                                                                against targets of 1,800 and 4.0%.
   G5   "Became aged before" cannot be built from the  minor    The rule reads "ranks ahead of in the age        the model's rule check in
        age order register, which cannot tell a tie             order", as *L* is defined.                       ``ring_open``, the bench's
        from an earlier aging.                                                                                   age-order check
   H1   The plan refilled an emptied head only from    serious  A head that is taken loads the oldest flit of    ``+test=ring`` input cases
        the store, so a flit arriving in the cycle in           its kind among the stored flits and the          (a ``MemData`` and a ``PutM``
        which its head is taken went to the store, the          arriving one, and the arriving flit is stored    taken after a wait, passing
        head stood empty and a fill's second flit or a          only while the head stays held or an older flit  messages behind them), the
        passing ``MemWr``'s third came out of order.            of its kind is stored.                           random runs
   H2   A message for the slice that no unit takes     serious  The tag pipeline's drop path takes such a        ``+test=errors`` (unexpected
        (a ``DataS`` to the slice, an unknown opcode,           message from the head for the slice flit by      messages counted and dropped)
        a ``MemData`` that no entry awaits) would stay          flit up to its last flit and counts it in
        at the head for the slice for good.                     ``PROTO_ERR_CNT``, as before the change.
   H3   "Freed" in the plan was the cycle in which the minor    The interface specification, section 3.2, keeps  ``+test=ring`` input cases
        last flit leaves, one cycle earlier than in             its definition: freed in the cycle after the     (credit *n* + 3 cycles after
        the documents, so a reader adding two cycles            last flit leaves, credit one cycle later.        the first flit, taken or
        to the documents' freeing cycle loses the                                                                passing)
        read-hit rate.
   H4   The top's standard cells exceed the area goal  minor    The miss is stated with its cause and listed in  sign-off goal
        of release 1.1 (11,250 against 11,000 um2),             ``signoff/pending``. No unit, depth or buffer    ``cell_area_um2``
        and ``MFQ_DEPTH`` is already at its least.              is cut.
   H5   34.15 GB/s exceeds 64 B x 1.067 GHz / 2.       minor    None. The figure is the bench's at the 0.937 ns  ``+test=workload``
                                                                period, which sign-off and the constraints use
                                                                (34.14 GB/s at 1.067 GHz exactly).
   ==== ============================================== ======== ================================================ ==============================
