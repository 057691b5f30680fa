================================
Tickseed-VLS Protocol Models
================================

1 Models
========

The ordering rules of the pair tracker are model-checked with two Murphi models in ``model/``. Each is compiled by the Murphi model checker rumur into a C verifier, which explores every reachable state. ``make model`` builds and runs both through ``model/run_models.sh``, outside CI, and fails on any error, deadlock, uncovered case, time-out past 300 s or failed build.

The message model (``vls_messages.m``) follows whole bursts between the front end, the pair tracker, the scheduler and the data path of one subchannel. The scheduler holds commands under credits, performs them in any order and reports each write on ``wdone``. The data path returns the two halves of a pair in either order and matches write beats to commands by tag. Pass-through requests run beside paired ones, and the conversion sequencer turns the pair row from UNPAIRED to PAIRED at a moment that firmware chooses. The row is one conversion window, and each half has its own map entry with a converted flag and a pending bit. On each path at most one of three events happens: a core reset after the window's reads, a core reset during a paired write, or a flag on one conversion read. A core reset empties the block and drops every command that the scheduler has not performed. It keeps the map entries, the DRAM and the slots of the conversion entry, and it holds a paired write whose pair has been encoded and for which ``wdone`` has not yet come for both writes. Before the block takes a request again, it writes a pending window again from its slots, and it writes a held pair again from the slots of its entry without a response.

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
Conversion windows         8 a row      1, of one column              none
Resets and flagged reads   any          one on each path, in the      none
                                        window or a paired write, or
                                        a flagged read
Data                       512 bits     1 bit on lines 0 and 1        1 bit on line 0
=========================  ===========  ============================  ===============================

1.2 What is left out
--------------------

Neither model has uncorrectable pairs, map parity, BIST, the register block or the second subchannel. The message model has no cycles, beats or lane timing, and one row of one column. Of the data-path errors it has only the flag on one conversion read. Its resets leave the following cases unchecked:

- A reset during the recovery's own write-back or during the rewrite of a held pair, and two resets in a row. With ``CORE_RESETS`` and ``WRITE_RESETS`` at 1 the branch of the reset rule for a reset during the recovery can never fire, and a rewrite is never held again.
- The 256-cycle scan after a reset. The model starts the recovery and the rewrite at once.
- More than one window, and with it the reads of the next window during the write-back of the current one. With one pair, at most one paired write is held, and a rewrite never runs beside a recovery.
- A reset during the window's reads, during a paired read or a pass-through request alone, and a reset and a flagged read on one path.
- The time between the decode of a paired write and its encode pass. The model encodes the pair as the second half arrives, so a reset can fall only before the decode, when the write is lost, or after the encode, when the entry is held.

The pipeline model has a fixed map and therefore no conversion, no resets and no data-path errors. It sends no requests to line 3 and only reads line 2, has two lane stages instead of six, and lets the encoder write the two encoded halves of a beat in two consecutive cycles.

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
Map             After a core reset in a window or a flagged read, whenever no window is
                under way and no write is in flight, each half's entry shows it converted
                and not pending exactly when its line holds the paired layout, and a
                converted row holds a clean pair. The two entries differ only while one is
                pending.
Held write      After a core reset in a paired write, whenever no write is in flight, the
                pair decodes clean and the other line keeps its value. The written line
                holds its new value if the reset held its entry, and its old or its new
                value otherwise. Reads after the reset are checked against the same values.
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

Cover statements fail a run unless the colliding cases are reached. The message model must reach a row write that waits for a credit, and one queued at the scheduler, while conversion drains. It must also reach a pass-through read and a second half waiting in the skid, a pair read held behind its pair's unperformed write-back, and a pair read that starts right after a read-modify-write. It must reach a core reset before the window is marked, between the two mark writes, after one half of the window was written and between the two commit writes, then a pass-through and a paired request to the row after a reset, and a conversion started again after a flagged read. It must also reach a core reset in a paired write before its encode and between its two writes, and a paired request to the row after such a reset. The pipeline model must reach both entries busy on different pairs, a first half held for a booked write cycle, a full skid, a line in flight with every response place taken, a pass-through write holding the map stage for the write port, and two pairs in the lanes at once.

3 Results
=========

The figures below come from one run of ``model/run_models.sh --counterexamples`` on the 15-core development machine, with four verifier threads for the specified models (``MODEL_THREADS=4``). The script builds these two verifiers with unpacked states, which cut the message model's run from 244 s to 203 s and raised its memory from 3.2 GB to 3.9 GB. Compiling the generated C takes about 13 s for the message model and 51 s for the pipeline model and is not included. The fifteen counterexample runs of section 5 took from 1 s to 82 s each, and the whole command took 17 minutes, about half of it compiling. The message model uses 203 s of the 300 s limit. Its resets in a paired write added 4.9 million states to the 34.1 million that it had without them.

===============  ===========  ===========  ==========  ==============
Model            States       Rules        Run time    Result
===============  ===========  ===========  ==========  ==============
vls_messages     38,968,144   134,288,168  203 s       no error
vls_pipeline     3,653,704    18,894,136   45 s        no error
===============  ===========  ===========  ==========  ==============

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
D7    A conversion window ends when ``wdone`` has come for every one of its writes. Its
      commit writes are made, and at the end of a row the held requests are released, only
      then.
D8    Each column of a window takes a fixed pair entry (column mod 32 in the block, entry 0
      in the model), so that its slots can be found again after a core reset.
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
D16   Once the window's reads are in, both entries are marked pending (half 0's first in the
      model, the named region's first in the block), and no write of the window is sent
      before both are marked.
D17   The first commit write goes to an entry without pending set, if one of the two has
      none, and otherwise to half 0's entry.
D18   After a core reset with an entry pending, the window is written again from the slots of
      the conversion entry and committed as D17 gives before the front end may send again.
D19   A flagged conversion read stops the conversion. The window is neither marked nor
      written, its entry is freed once its other read is in, and firmware may start the
      conversion again.
D20   A core reset holds the entry of a paired write from its encode until ``wdone`` has
      come for both writes. After the reset the held entry writes both halves again from
      its slots and is freed without a response, and the front end may send again only
      once it is free.
====  =====================================================================================

The block departs from D10 and D15 in its write path. A burst's first write beat leaves with or after its command, which the message model, having no cycles, does not tell apart from after. A pass-through write leaves the intake once its beats are in the subchannel's write-beat queue of two places, and a write-out beat is read whenever that queue has a place for it. The pipeline model keeps the single write beat register, so the testbench alone checks the queue. Section 8 of Tickseed-VLS Specification lists these and the block's other departures.

Both models assume the environment below. E1 to E3 are not stated in the interface, and E4 is its rule for commands sent before a core reset (section 5 of Tickseed-VLS Interface and Registers).

====  =====================================================================================
No.   Assumption
====  =====================================================================================
E1    The scheduler returns a credit some cycles after it performs the command.
E2    The data path can hold as many returned read bursts as there are credits while
      ``rd_ready`` is low. The scheduler performs a read only when there is room.
E3    ``wdone`` reports at most one write per cycle and has no ready, so the block takes it
      in the cycle in which it is valid.
E4    At a core reset the scheduler and the data path drop every command that they have not
      performed, and nothing of it reaches the block afterwards.
====  =====================================================================================

5 Counterexamples
=================

Each rule below was found by removing it, and each model contains a constant that removes it again. ``model/run_models.sh --counterexamples`` rebuilds every such copy and requires it to fail with the message shown. Each copy runs on one verifier thread, so that its trace is a shortest one, except M9, which lies deep and runs on four threads without flagged reads. M1 to M6 run without resets and flagged reads (``CORE_RESETS``, ``WRITE_RESETS`` and ``READ_FLAGS`` at 0), which would otherwise reach the same faults through a restarted conversion or a reset in a paired write. M9 also runs without resets in a paired write, because a paired write that the scheduler keeps over a reset breaks the row in the same way, and its copy would then end on either invariant. The bench cases reproduce the same collisions at the ports. The ``convert``      case reproduces M7 to M9, and the ``core_reset`` case M10.

5.1 Message model
-----------------

The message model's counterexamples are listed below. Steps count the rules fired after reset, and each failure is quoted as the model reports it.

====  ============================  =====  =======================================  =====  ================
No.   Rule removed                  Steps  Failure                                  Fix    Bench case
====  ============================  =====  =======================================  =====  ================
M1    ``RETIRE_AT_WDONE``           22     command tag is still in use              D4     ``rmw``
M2    ``RETIRE_AT_WDONE``, entries  28     pair decoded from halves of mixed        D4     ``rmw``
      taken in turn                        formats or of different writes
M3    ``BOUNDARY_AT_WDONE``         24     command tag is still in use              D7     ``convert``
M4    ``BOUNDARY_AT_WDONE``,        30     pair decoded from halves of mixed        D7     ``convert``
      entries taken in turn                formats or of different writes
M5    ``DRAIN_FROM_LOOKUP``         20     pass-through read saw a paired line      D5     ``convert``
M6    ``DRAIN_UNTIL_WDONE``         37     pair decoded from halves of mixed        D5     ``convert``
                                           formats or of different writes
M7    ``MARK_BEFORE_WRITE``         13     invariant "map entries match the lines   D16    ``convert``     
                                           in the DRAM" failed
M8    ``UNMARKED_FIRST``            17     invariant "the two entries differ only   D17    ``convert``     
                                           while one is pending" failed
M9    ``STALE_DROPPED``             43     invariant "a converted row holds a       E4     ``convert``     
                                           clean pair" failed
M10   ``REWRITE_MARKED``            14     invariant "the row decodes clean after   D20    ``core_reset``
                                           a reset in a paired write" failed
====  ============================  =====  =======================================  =====  ================

In M1 and M2 the RMW entry retires once both write bursts have left. A write and then a read of line 0 arrive. The RMW reads both halves and writes both back, and the scheduler performs the write of half 0 but not yet that of half 1. The read takes the same entry and sends its half-1 read under the tag of the half-1 write that the scheduler still holds. When the next request takes the other entry instead (a second write to line 0 in the shortest trace), its half-0 read is performed after the first RMW's half-0 write and its half-1 read before that RMW's half-1 write, so it decodes halves of two different writes. The ``rmw`` case must write a pair and read it in the next request, with the scheduler model holding the second write back behind the read commands.

In M3 and M4 the row ends once both conversion write bursts have left, and the same two faults appear for a read of line 0 that is looked up PAIRED while the conversion's half-1 write is still queued. The ``convert`` case must read a line of the row in the cycle after the boundary moves, with the scheduler model delaying the row's last write.

In M5 the drain counts from command issue. A pass-through read of line 0 is looked up UNPAIRED and then waits at the intake. The sequencer sees no command outstanding and converts the row, and the read is performed with ``raw = 0`` after the conversion's write. A write to the row that waits in the same place is performed with ``raw = 0`` over the converted line, and the next pair read decodes mixed formats. The ``convert`` case must look up a pass-through read and a pass-through write to the row while the credits are exhausted, and start the conversion before the credits return.

In M6 the drain counts a write only until its beats have left. A pass-through write to line 0 that is queued at the scheduler no longer holds the sequencer back. The scheduler performs the conversion's read and write of half 0 and then the pass-through write, which leaves line 0 unpaired in a paired row, and the next pair read decodes mixed formats. With a different data value the pass-through write is lost instead. The ``convert`` case must start the conversion while a pass-through write to the row sits at the scheduler model, which then performs it last.

In M7 the window's writes may leave before its entries are marked. The sequencer reads both halves and sends the write of half 0, the scheduler performs it, and a core reset falls. Neither entry is pending, so nothing writes the window again, and line 0 holds the paired layout while both entries still show the row unpaired. The ``convert``      case resets the block after writes of a window have reached the DRAM model, checks that no write of a window was sent before both entries were marked, and reads every line of the window back.

In M8 the first commit write of the recovery goes to the pending entry. A core reset falls between the two mark writes, so only half 0's entry is pending. The block writes the window again and commits half 0's entry first, which leaves half 1's entry unconverted and neither entry pending, although both lines are paired. A second reset at that point would leave nothing to show that line 1 is paired. The ``convert``      case resets the block between the two mark writes, and again between the two commit writes of the recovery, and checks that the entry without pending set was committed first.

In M9 the scheduler keeps a conversion write over a core reset. The data path has taken the beats of the write of half 0 when the reset falls. The block writes the window again and commits it, and the front end then writes line 0. The read-modify-write reads both halves and writes both back, and the scheduler performs the new write of half 0 and after it the old conversion write, which puts back the old line with check symbols of the old pair. The pair then no longer decodes clean. The ``convert``      case resets the block while both writes of a column wait in the scheduler model, which performs one and drops the other as E4 allows, and then writes and reads both lines of that column, which must read back clean.

In M10 a core reset frees the entry of a paired write after its pair was encoded. The row starts PAIRED and the front end writes 1 to line 0. The entry reads and decodes both halves and sends the write of half 0, and the scheduler performs it while the write of half 1 still waits for a credit. The reset then falls, and the write of half 1 is never sent. Line 0 holds the new data with check symbols made from it, and line 1 holds check symbols made from the old data of line 0, so the pair no longer decodes clean and both lines would read UNCORRECTABLE. The same happens when half 1 is performed and the scheduler drops half 0. The ``core_reset`` case writes line X of three PAIRED pairs and resets the block after the scheduler model has performed half 0 and dropped half 1, performed half 1 and dropped half 0, or performed half 0 while the command of half 1 still waits in the block for a credit. After the release the pair in the DRAM must decode with Y unchanged and X old or new, and the front end then reads Y and X.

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
      pass-through write to the same line that     waiting for a credit (102,144 states) and one
      waits for a credit or is queued at the       queued at the scheduler (571,008 states) while
      scheduler?                                   the sequencer drains, and finds no error.
                                                   Counting from command issue or only until the
                                                   beats leave fails (section 5.1).
b     Can the scheduler reorder a pair's reads     Yes, when the RMW entry retires at write-out
      around that pair's earlier writes?           (section 5.1). With retirement at both
                                                   ``wdone`` (D4) a pair read is held behind an
                                                   unperformed write-back in 147,456 states, and
                                                   no error is found.
c     Does a read of a pair right after a          Yes. The read waits at the intake until the
      read-modify-write return the merged data?    RMW has responded, and is reached in 36,864
                                                   states with no error.
d     Can a core reset at some point of a          No, with D16 to D18 and E4. The model reaches
      conversion window lose a line, or leave      a reset before the marks (653,856 states),
      entries that do not match the DRAM?          between them (896), after one half was
                                                   written (1,408) and between the commit writes
                                                   (896), then pass-through (129,472) and paired
                                                   requests (1,075,840) to the row, and finds no
                                                   error. Without a rule it fails as M7 to M9.
e     Does a flagged conversion read leave the     Yes, with D19. The conversion is started again
      row readable, and can the conversion start   after a flagged read in 4,321,472 states, and
      again?                                       no error is found.
f     Can a core reset in a paired write leave     No, with D20 and E4. The model reaches a reset
      the pair unreadable, or change the line      before the encode (2,896,256 resets) and
      that was not written?                        between the two writes (128 states), then
                                                   paired requests to the row (1,049,536 states),
                                                   and finds no error. Without D20 it fails as
                                                   M10.
====  ===========================================  ==============================================
