================================
Tickseed-VLS Protocol Models
================================

1 Models
========

The ordering rules of the pair tracker are model-checked with two Murphi models in ``model/``. Each is compiled by the Murphi model checker rumur into a C verifier, which explores every reachable state. ``make model`` builds and runs both through ``model/run_models.sh``, outside CI, and fails on any error, deadlock, uncovered case, time-out past 300 s or failed build.

The message model (``vls_messages.m``) follows whole bursts between the front end, the pair tracker, the scheduler and the data path of one subchannel. The scheduler holds commands under credits, performs them in any order and reports each write on ``wdone``. The data path returns the two halves of a pair in either order and matches write beats to commands by tag. Pass-through requests run beside paired ones, and the conversion sequencer turns the pair row from UNPAIRED to PAIRED at a moment that firmware chooses.

The pipeline model (``vls_pipeline.m``) follows the tracker cycle by cycle: intake, map stage, entry table, beat register and tag lookup, skid, holding-buffer read and write ports, lane bookings, lanes, and the response queue with its reservations. One clock rule moves every register of the block at once, and the front end, scheduler and data path change the block's inputs between clock edges.

Both models treat a message or beat that the receiving state does not expect as an error, because their environment never sends a stray tag.

1.1 Sizes
---------

The models use the smallest sizes at which requests collide. They are compared with the block's sizes below.

=========================  ===========  ============================  ===============================
Item                       Block        Message model                 Pipeline model
=========================  ===========  ============================  ===============================
Pair entries               32           2                             2
Slots per entry            2            2                             2, of two beats each
Scheduler credits          16           2                             2
Front-end tags             64           2                             2
Response queue             not set      1 line                        1 line
Skid                       2 beats      1 burst                       2 beats
Lane stages                6            none                          2
Lines                      all          pair row (0, 1), unpaired 2   pairs (0, 1) and (2, 3),
                                                                      unpaired 4
Data                       512 bits     1 bit on lines 0 and 1        1 bit on line 0
=========================  ===========  ============================  ===============================

1.2 What is left out
--------------------

Neither model has data-path errors, uncorrectable pairs, map parity, resets, BIST, the register block or the second subchannel. The message model has no cycles, beats or lane timing, and one row of one column. The pipeline model has a fixed map and therefore no conversion, sends no requests to line 3 and only reads line 2, has two lane stages instead of six, and lets the encoder write the two encoded halves of a beat in two consecutive cycles.

A cell holds its data bit, its format and, when paired, the pair data that its check symbols were made from. A pair decodes clean only when both halves are paired and encode the data that they carry. This stands for the code's view of two halves from different writes, which the decoder can neither correct nor be trusted on.

2 Properties
============

The properties below are checked in every reachable state or at the step that could break them.

==============  ===========================================================================
Property        Check
==============  ===========================================================================
Ownership       At most one entry holds a pair. A command never takes a tag that is still
                at the scheduler, in the data path or in the block. A first half never
                overwrites a slot in use. The pipeline model allows one access per cycle on
                each holding-buffer port and one booking per port cycle.
Data            A read returns a value that its line could hold: for a pair line, the value
                of the last write that responded before the read arrived. A read that
                overlaps a write to the same unpaired line may return either value. Every
                pair decode must be clean and no pass-through read may find a paired line,
                so a pair with one half converted and the other not fails at the first read
                that completes.
Order           No response overtakes an earlier request to the same pair.
Credits         Credits held, in flight and at the scheduler always add up to the total.
Deadlock        The front end may stop sending at any point. From then on every rule moves
                something forward, so every path ends, and a path that ends with a request
                outstanding is reported as a deadlock. This covers slots, entries, credits,
                the skid and the response queue.
Lanes           In the pipeline model the lanes never stall: every line that leaves them
                has a reserved response place, and every read-modify-write beat finds its
                merge data and its booked write cycles.
==============  ===========================================================================

Cover statements fail a run unless the colliding cases are reached. The message model must reach a row write that waits for a credit, and one queued at the scheduler, while conversion drains. It must also reach a pass-through read and a second half waiting in the skid, a pair read held behind its pair's unperformed write-back, and a pair read that starts right after a read-modify-write. The pipeline model must reach both entries busy on different pairs, a first half held for a booked write cycle, a full skid, a line in flight with every response place taken, a pass-through write holding the map stage for the write port, and two pairs in the lanes at once.

3 Results
=========

The figures below come from one run of ``model/run_models.sh --counterexamples`` on the 15-core development machine. The specified models ran with 15 verifier threads. Compiling the generated C takes about 30 s for the message model and 90 s for the pipeline model and is not included. The eleven counterexample runs of section 5 took from 1 s to 116 s each, and the whole command took 18 minutes, most of it compiling.

===============  ===========  ==========  ==========  ==============
Model            States       Rules       Run time    Result
===============  ===========  ==========  ==========  ==============
vls_messages     14,192,256   47,149,504  36 s        no error
vls_pipeline     3,653,704    18,894,136  43 s        no error
===============  ===========  ==========  ==========  ==============

4 Decisions
===========

The specification leaves the choices below open. The models take them, and the RTL must follow them.

====  =====================================================================================
No.   Choice
====  =====================================================================================
D1    The intake serves requests in arrival order. A request that must wait (for its pair,
      an entry, a credit or the conversion) holds every request behind it.
D2    A request is looked up in the map stage. A pair request waits there while any entry
      holds its pair. The map stage is refilled only when it is empty, and an entry freed in
      one cycle can be taken in the next at the earliest.
D3    A paired read retires its entry when its line enters the response queue. Because the
      queue is in order, "responded" in the rule for two requests to one pair means that the
      response has entered the queue.
D4    A read-modify-write retires its entry, and so releases its pair and its tags, only when
      ``wdone`` has come for both writes and its response has entered the queue.
D5    The sequencer counts a pass-through request as outstanding from its map lookup until
      its response, and a write at least until its ``wdone``.
D6    While it drains, the sequencer holds every new lookup of the subchannel, not only those
      to its region, so that the drain ends under steady pass-through traffic. The models
      cannot show this, since they check only that the end remains reachable.
D7    A conversion row ends when ``wdone`` has come for both writes of its last column. The
      boundary is written and the region's requests are released only then.
D8    The conversion sequencer takes a pair entry and its two slots from the common pool.
D9    A pair's two read commands go out in either order. Commands go out one per cycle, with
      write-backs first, then pair reads, then pass-through commands.
D10   Write beats leave only after their command, in command order. A pass-through write
      keeps its data in the map stage until both beats have left, so the intake waits
      behind it.
D11   A read's first-arriving half goes to slot 0. A write's new data goes to the slot of the
      half that it writes, before the entry sends its read commands, and the first-arriving
      half goes to the other slot.
D12   Read beats pass through the skid in order. The skid holds any beat that cannot move
      on in its cycle: a second half without lane entry, a first half without the write
      port, or a pass-through beat without a response place.
D13   A second half's beats enter the lanes one at a time, each with its own stored-beat
      read, and its line is sent when beat 1 leaves the lanes.
D14   The response queue takes one line per cycle: the lanes first, then a pass-through
      line, then a write response.
D15   A write-out beat is read from the holding buffer only in a free read cycle and only
      when the write beat register will be empty.
====  =====================================================================================

The block departs from D10 and D15 in its write path. A burst's first write beat leaves with or after its command, which the message model, having no cycles, does not tell apart from after. A pass-through write leaves the intake once its beats are in the subchannel's write-beat queue of two places, and a write-out beat is read whenever that queue has a place for it. The pipeline model keeps the single write beat register, so the testbench alone checks the queue. Section 8 of Tickseed-VLS Specification lists these and the block's other departures.

Both models assume the environment below, which the interface does not state.

====  =====================================================================================
No.   Assumption
====  =====================================================================================
E1    The scheduler returns a credit some cycles after it performs the command.
E2    The data path can hold as many returned read bursts as there are credits while
      ``rd_ready`` is low. The scheduler performs a read only when there is room.
E3    ``wdone`` reports at most one write per cycle and has no ready, so the block takes it
      in the cycle in which it is valid.
====  =====================================================================================

5 Counterexamples
=================

Each rule below was found by removing it, and each model contains a constant that removes it again. ``model/run_models.sh --counterexamples`` rebuilds every such copy with one verifier thread, so that the trace is a shortest one, and requires it to fail with the message shown. The bench cases reproduce the same collisions at the ports.

5.1 Message model
-----------------

The message model's counterexamples are listed below. Steps count the rules fired after reset, and each failure is quoted as the model reports it.

====  ============================  =====  =======================================  =====  ============
No.   Rule removed                  Steps  Failure                                  Fix    Bench case
====  ============================  =====  =======================================  =====  ============
M1    ``RETIRE_AT_WDONE``           22     command tag is still in use              D4     ``rmw``
M2    ``RETIRE_AT_WDONE``, entries  28     pair decoded from halves of mixed        D4     ``rmw``
      taken in turn                        formats or of different writes
M3    ``BOUNDARY_AT_WDONE``         21     command tag is still in use              D7     ``convert``
M4    ``BOUNDARY_AT_WDONE``,        27     pair decoded from halves of mixed        D7     ``convert``
      entries taken in turn                formats or of different writes
M5    ``DRAIN_FROM_LOOKUP``         18     pass-through read saw a paired line      D5     ``convert``
M6    ``DRAIN_UNTIL_WDONE``         34     pair decoded from halves of mixed        D5     ``convert``
                                           formats or of different writes
====  ============================  =====  =======================================  =====  ============

In M1 and M2 the RMW entry retires once both write bursts have left. A write and then a read of line 0 arrive. The RMW reads both halves and writes both back, and the scheduler performs the write of half 0 but not yet that of half 1. The read takes the same entry and sends its half-1 read under the tag of the half-1 write that the scheduler still holds. When the next request takes the other entry instead (a second write to line 0 in the shortest trace), its half-0 read is performed after the first RMW's half-0 write and its half-1 read before that RMW's half-1 write, so it decodes halves of two different writes. The ``rmw`` case must write a pair and read it in the next request, with the scheduler model holding the second write back behind the read commands.

In M3 and M4 the row ends once both conversion write bursts have left, and the same two faults appear for a read of line 0 that is looked up PAIRED while the conversion's half-1 write is still queued. The ``convert`` case must read a line of the row in the cycle after the boundary moves, with the scheduler model delaying the row's last write.

In M5 the drain counts from command issue. A pass-through read of line 0 is looked up UNPAIRED and then waits at the intake. The sequencer sees no command outstanding and converts the row, and the read is performed with ``raw = 0`` after the conversion's write. A write to the row that waits in the same place is performed with ``raw = 0`` over the converted line, and the next pair read decodes mixed formats. The ``convert`` case must look up a pass-through read and a pass-through write to the row while the credits are exhausted, and start the conversion before the credits return.

In M6 the drain counts a write only until its beats have left. A pass-through write to line 0 that is queued at the scheduler no longer holds the sequencer back. The scheduler performs the conversion's read and write of half 0 and then the pass-through write, which leaves line 0 unpaired in a paired row, and the next pair read decodes mixed formats. With a different data value the pass-through write is lost instead. The ``convert`` case must start the conversion while a pass-through write to the row sits at the scheduler model, which then performs it last.

5.2 Pipeline model
------------------

The pipeline model's counterexamples are listed below. Cycles count clock edges after reset.

====  ========================  ======  ===========================================  ================
No.   Rule removed              Cycles  Failure                                      Bench case
====  ========================  ======  ===========================================  ================
P1    ``FIRST_HALF_YIELDS``     15      two writes on the holding-buffer write port  ``rmw``
                                        in one cycle
P2    ``BOOK_ENCODER_WRITES``   12      two lane bookings of one port cycle          ``rmw``
P3    ``BOOK_MERGE_READ``       13      two reads on the holding-buffer read port    ``rmw``
                                        in one cycle
P4    ``RESERVE_PASS_READ``     9       response queue overflow                      ``backpressure``
P5    ``RD_READY_AHEAD``        16      skid overflow                                ``rmw``
====  ========================  ======  ===========================================  ================

The rules that fixed them are listed below. They are part of the tracker's specification, together with D1 to D15.

====  =========================================================================================
No.   Rule
====  =========================================================================================
P1    The encoder's booked write takes the holding-buffer write port. A first-half beat waits
      in the skid while the write port is booked, and new write data waits behind both.
P2    An RMW beat enters the lanes only when its two encoder write cycles are free, so the
      beats of one RMW enter the lanes at most every other cycle.
P3    An RMW beat books its merge read of the new data at lane entry. No second-half beat
      enters the lanes in a booked read cycle, and write-out reads take only free cycles.
P4    A pass-through read reserves its response place at its first beat, and waits in the
      skid until one is free.
P5    ``rd_ready`` is high only while the skid and the beat register together hold fewer
      beats than the skid's size (two).
====  =========================================================================================

In P1 an RMW of pair 0 and a read of pair 1 are in flight. Pair 1's first half reaches the beat register in the cycle in which the encoder writes an encoded half of pair 0. In P2 and P3 a single RMW suffices: its two second-half beats enter the lanes in consecutive cycles, so that two encoder writes fall in one cycle, or beat 1, held back by the encoder booking, enters in the cycle booked for beat 0's merge read. The ``rmw`` case must return the halves of an RMW and of a read of another pair back to back on one data path.

In P4 two pass-through reads return while ``fe_rsp_ready`` is low, and the second line finds the only response place taken. The ``backpressure`` case must hold ``fe_rsp_ready`` low while pass-through and pair reads return on one subchannel.

In P5 a first half waits in the skid for a booked write cycle while the data path keeps sending. With ``rd_ready`` high whenever the skid has a free place, the beat in the beat register and the one accepted in the same cycle both need that place.

6 Cases checked
===============

The cases below were checked with the message model, with the results shown.

====  ===========================================  ==============================================
Case  Question                                     Result
====  ===========================================  ==============================================
a     Can conversion of a row overtake a           No, with D5. The model reaches a row write
      pass-through write to the same line that     waiting for a credit (34,048 states) and one
      waits for a credit or is queued at the       queued at the scheduler (190,336 states) while
      scheduler?                                   the sequencer drains, and finds no error.
                                                   Counting from command issue or only until the
                                                   beats leave fails (section 5.1).
b     Can the scheduler reorder a pair's reads     Yes, when the RMW entry retires at write-out
      around that pair's earlier writes?           (section 5.1). With retirement at both
                                                   ``wdone`` (D4) a pair read is held behind an
                                                   unperformed write-back in 36,864 states, and
                                                   no error is found.
c     Does a read of a pair right after a          Yes. The read waits at the intake until the
      read-modify-write return the merged data?    RMW has responded, and is reached in 9,216
                                                   states with no error.
====  ===========================================  ==============================================
