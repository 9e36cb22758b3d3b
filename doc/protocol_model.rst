Protocol models
===============

The channel-context ownership protocol is checked in two Murphi models with
the rumur model checker. The first model covers the messages between the
ingress, the scheduler, the context mover, the partition and the memory. The
second covers the scheduler's lookup pipeline cycle by cycle, because that
pipeline reads a channel's descriptor row and the scheduler writes the row
some cycles later. Both models run outside CI:

================================  ==========================================================
command                           result
================================  ==========================================================
``make model``                    builds and runs both models, the ownership model in two
                                  cut-down forms; fails on any failed check and on any run past
                                  five minutes
``make model-counterexamples``    runs each model once with each rule of "Rules added by the
                                  models" turned off, and fails unless every run finds its
                                  counterexample
================================  ==========================================================

Each verifier is generated with four threads and compiled with ``-O2
-mcx16``. Results go to ``build/murphi``.

Ownership model
---------------

The model holds one partition with two lanes and three slots, three
channels, the context mover and one memory. A context is one burst. Every
message of the protocol is a variable of its own, and its receiver checks
that its state expects it: a shadow command while an operation is under
way, a bind during a shadow operation or while a bind waits, a run end or a
done that the scheduler does not expect, and read data or a write response
that the mover does not expect are each an error.

==========================  =================================================================
agent                       behaviour
==========================  =================================================================
source                      sends hints and data beats of any channel, with or without
                            ``in_last``; keeps the interface's rule that a hinted run's first
                            beat follows its predecessor's last beat
ingress                     holds the head beat; drops a failed channel's beat, forwards to
                            the bound lane, binds a loaded successor, or has the scheduler
                            pick a lane for an unannounced run
scheduler                   successors, shadow designation, write-back, channel-valid and
                            failed bits, CHANNEL_RESET, ``rst_n``
context mover               one shadow operation at a time; read bursts only after the
                            channel's last write response; write bursts from unload words
partition                   ``ctx_cmd``, in-place swap, ``ctx_done``, ``ctl_bind``,
                            rebind at the packet boundary, ``ctl_end``; one ``ing_``
                            transfer per lane in flight
memory                      AXI4 with one ID: reads and writes each in order, a read may be
                            served before an earlier write to another address lands; each
                            response is OKAY, SLVERR or DECERR
==========================  =================================================================

The context contents are modelled as a version per channel. A beat consumed
by a lane makes that lane's copy the latest and every other copy of the
channel old. CHANNEL_RESET and ``rst_n`` make the empty context the latest.
A word also carries the channel it came from, so a copy of another channel
is seen as well.

=========  ==================================================================================
property   check
=========  ==================================================================================
ownership  a channel is bound to at most one lane; it is never at once bound, leaving its
           lane, in a shadow and being written back; at most one shadow holds it; a bound or
           loaded channel has no write response outstanding; the scheduler's and the
           partition's bindings agree
data       a completed load holds the channel's latest context; a bound lane holds its
           channel's latest context; every chunk of a live channel's latest context exists
           somewhere (slot, link, write queue or memory); a valid channel at rest is
           current in memory; a never-saved channel at rest has an empty latest context
order      a consumed beat's channel is the channel bound to the lane in the partition
progress   no deadlock (the source stops while the ingress holds a beat, so a beat held for
           good is a deadlock); from every state, every lane's successor can start its run
           (rumur's liveness, which has no fairness: a state satisfying the property must be
           reachable from every reachable state)
=========  ==================================================================================

``rst_n`` may be asserted once, in any state. It clears every flop, link and
queue of the engine and the memory side's queues, and leaves the SRAMs and
the memory array as they were. Because it is asserted only once, the
progress properties are checked on the states after it, which are the same
kind of states as before it.

Scheduler pipeline model
------------------------

The descriptor table is a single-port SRAM. The model holds one row per
channel with the channel's place (memory, a lane, loading, write-back), the
lanes' bindings in flops, and a two-stage lookup. A beat accepted in cycle
``n`` has its row read at the end of cycle ``n`` (S1); in cycle ``n + 2`` S2
decides on the registered row. A row in a lane forwards the beat. A row in
memory starts a load into the shadow and stalls. Any other row stalls. A
completed load binds the lane, and the channel that leaves is written back.
Every change of place is a descriptor write, queued and written one per
cycle. A write takes the port, so the ingress accepts no beat in that cycle.
A load and a write-back take any number of cycles, one at a time. The model
checks the same properties: a forwarded beat's lane holds its channel, a
channel is bound to at most one lane and never loaded while bound, rows
agree with the bindings once no write is pending, no deadlock, and S2 always
drains again.

Sizes and runs
--------------

The whole ownership model (both ``rst_n`` and an error response in one
run) explored 8,506,419 states and fired 39,423,115 rules in 377 s with
535 MB, and in 361 s with eight threads; both runs shared the machine with
layout or sign-off runs. That is past the five-minute limit, so ``make
model`` runs it cut down in two ways, and each cut leaves the rest of the
model as it is:

============================================================  =========  ==========  =====  ======
run                                                           states     rules       time   memory
                                                                         fired
============================================================  =========  ==========  =====  ======
ownership without ``rst_n``, one error response (no-reset)    3,094,695  13,109,640  158 s  181 MB
ownership with ``rst_n``, no error response (no-errors)       2,463,639  10,790,927  135 s  151 MB
scheduler, 2 lanes, 3 channels                                1,137      52,272      0.2 s  2 MB
scheduler, 3 lanes, 4 channels                                5,017      474,432     1.5 s  2 MB
============================================================  =========  ==========  =====  ======

The first three rows are ``make model``, run beside a sign-off run; each
found no error. The 3-lane scheduler run found no error and is not part of
``make model``. A run of the ownership model with two bursts per context and two
transfers in each AXI4 queue, without ``rst_n``, explored 11,480,000 states
in 217 s with no failed invariant or assertion; its liveness proof did not
finish within the five-minute limit, so that size is left out of ``make
model``.

What the models leave out
-------------------------

- A context is one burst, so a swap that has moved part of a context, and
  an error on one burst of several, are not in ``make model``.
- One partition. Hints across partitions (the predecessor's partition is
  loaded) and a mover shared by several shadows are not checked.
- At most one error response in a run, and CHANNEL_RESET only for a failed
  channel (the counterexample run for the reset race allows any channel).
- ``rst_n`` and an error response in the same run: the no-reset run has the
  error and CHANNEL_RESET but no ``rst_n``, and the no-errors run has
  ``rst_n`` but no failed channel, so no CHANNEL_RESET either. A reset of
  the engine after a failure, and a failure after it, are not checked.
  ``make model-counterexamples`` still runs the whole model with one rule
  off at a time.
- Credits, byte counts, the egress and its packet-end FIFO, the register
  file's ERROR_INFO and interrupt, and ``s_axil_aresetn``. The egress
  order across lanes is therefore not in the models.
- The ingress's second beat. The model's ingress holds one beat, so no
  first beat waits for room in its lane while another asks for a lane, and
  the rule that only the oldest beat asks for one is not checked. The
  handover run's ``waiting_first_beat`` case holds it.
- Three channels. The stall that UNANNOUNCED_TAKES_SUCCESSOR_LANE removes
  needs four (a bound channel inside a packet, one between packets, its
  hinted successor and the unannounced run), so its variant finds no
  counterexample within five minutes and is not part of ``make
  model-counterexamples``. The top-level bench's handover run holds the
  case instead.
- The encoder state word travels with the bind and the run end in the
  ownership model and is not modelled apart from the slot. In the pipeline
  model the encoder state is not read, because a channel's state row is
  written at its run end and read at its next bind, and the ownership model
  shows that the bind never comes before the write-back that follows that
  run end.
- The pipeline model has no hints, no errors and no context data. The
  lane's packet boundary is taken from the ingress.
- Progress holds as "always still possible", with no fairness between the
  source's choices.

Rules added by the models
-------------------------

The specification does not state the rules below. The models hold them, and
``make model-counterexamples`` shows each one needed. Each is named by its
constant in the model.

================================  ===========================================================
constant                          rule
================================  ===========================================================
OPEN_LIMIT                        the source has at most as many channels inside a packet as
                                  there are lanes
HINT_FAILED_DROPPED               a hint for a failed channel is dropped
FAILURE_DROPS_SUCCESSOR           an error response for a channel removes it from every lane's
                                  successor, and a failed channel is never loaded
BIND_AFTER_DRAIN                  after ``ctl_bind`` the top sends no ``ing_`` transfer to that
                                  lane until ``ctl_end``; the partition rebinds only when every
                                  transfer sent before the bind is consumed
UNANNOUNCED_TAKES_SHADOW          a loaded successor whose run has not started gives up the
                                  shadow to an unannounced run in its partition; it stays its
                                  lane's successor and is loaded again later, and the shadow is
                                  not written back
UNANNOUNCED_TAKES_SUCCESSOR_LANE  when every lane between packets has a successor, an
                                  unannounced run takes a lane whose successor is not being
                                  loaded; that lane loses the successor, whose loaded copy is
                                  dropped
SAME_CHANNEL_NOT_SHARED           a write-back and a load share one turnaround only if they are
                                  of different channels
CLEAR_AFTER_RESPONSE              the choice between load and clear is made, and the operation
                                  started, only after the channel's last write response
RESET_WAITS_FOR_WRITE_BACK        CHANNEL_RESET is ignored while the channel is leaving its lane
                                  or being written back, up to its last write response
WRITE_BYPASS                      the decision stage of the lookup takes the newest queued
                                  descriptor write for its channel in place of its registered row
================================  ===========================================================

The models also decide the following, which no check turns off:

- An unannounced run's beat for a channel that is a successor, or is being
  loaded, waits until the load is complete.
- A beat for a channel that is leaving its lane or being written back waits
  until its last write response, then starts an unannounced run.
- ``ctl_end`` is sent for every bind, also for a lane that had no channel;
  the top then has nothing to write back.
- A failed load completes its swap, so an unload in the same turnaround
  still sends every word; the shadow is then invalid.
- The channel-valid bit is set at the last write response of a write-back.
- The context mover performs one shadow operation at a time, in the order
  the scheduler starts them. Write responses may still be outstanding when
  the next operation starts.
- The source obeys the predecessor of the hint that the engine accepted
  (see counterexample 10).
- A descriptor write has priority over the lookup read, and the ingress
  stalls in that cycle.

Counterexamples
---------------

Each counterexample below is a test for the bench. Channels are named A, B
and C and may be any three channel numbers; lanes 0 and 1 are the lanes of
one partition, and every channel is unused since ``rst_n``. "Beat" is a data
beat; a packet is one beat with ``in_last`` unless stated. The check names
the failure the bench must not see.

1. More open packets than lanes (OPEN_LIMIT). Beat A without ``in_last``
   (lane 0), beat B without ``in_last`` (lane 1), beat C. C has no lane,
   because both lanes are inside a packet, and the beats that end A's and
   B's packets are behind C's beat: the ingress stalls for good. The bench
   keeps to the interface rule below; a test with eight lanes and nine
   channels inside a packet shows the stall, and a watchdog on ``in_ready``
   checks that no legal run stalls.

2. Hint for a failed channel (HINT_FAILED_DROPPED). Beat B; hint A after B;
   beat A without ``in_last`` (B leaves lane 1 and is written back); the
   memory answers B's write burst with SLVERR; hint B after A. B becomes
   lane 1's successor and is loaded from a context that was never written.
   Check: ERROR_INFO names B, no read burst for B follows, and B's later
   beats are dropped.

3. Error on a successor's write-back (FAILURE_DROPS_SUCCESSOR). As in 2, but
   hint B after A before the write response, then SLVERR on it. Check: no
   read burst for B; the next hint for lane 1 is accepted (the lane has no
   successor left).

4. Beat sent before the bind takes effect (BIND_AFTER_DRAIN). Beat A without
   ``in_last`` on an unbound lane. The top sends ``ctl_bind`` and then A's
   first transfer on ``ing_``; the transfer is consumed before the bind is
   applied, so A's bytes enter a slot that does not hold A. By the same
   cause, a complete packet of the old channel still queued on ``ing_`` at
   the bind would be consumed into the new channel's slot. Test: a packet of B on lane 0 immediately followed by a hinted
   C's packet with ``out_ready`` low, so ``ing_`` is full at the bind;
   every output decoded against the model.

5. Unannounced run behind a loaded successor (UNANNOUNCED_TAKES_SHADOW).
   Beat C without ``in_last`` (lane 0); hint A after C (A is loaded into the
   shadow); beat B. B needs the shadow for lane 1, the shadow holds A, A's
   run cannot start before C's packet ends, and C's last beat is behind B's:
   the ingress stalls for good. Check: the bench sees B's output, C's packet
   then ends and A's run starts unannounced.

6. Write-back and load of the same channel in one turnaround
   (SAME_CHANNEL_NOT_SHARED). Beat C without ``in_last``; hint A after C;
   beat C with ``in_last``; beat A without ``in_last`` (C leaves lane 0);
   hint C after A while C's write-back has not started. One turnaround would
   unload C and load C, reading C before its write response. Check: C's read
   bursts start after the last write response for C, and C's output after
   the run is decoded correctly.

7. Clear chosen before the first write response (CLEAR_AFTER_RESPONSE).
   Beat B; hint A after B; beat A without ``in_last`` (B leaves lane 1 and
   its first write-back starts); hint B after A. The memory holds B's write
   response back. The load of B is a clear because B's channel-valid bit is
   still 0, so B restarts with an empty dictionary that the decoder does not
   share. Check: no shadow operation for B before its write response, and
   then a read, not a clear.

8. CHANNEL_RESET during a write-back (RESET_WAITS_FOR_WRITE_BACK). Beat C
   without ``in_last``; hint A after C; beat C with ``in_last``; beat A
   without ``in_last`` (C leaves lane 0); write C's number to CHANNEL_RESET
   while the memory holds C's write response back; then give OKAY. The
   response sets C's channel-valid bit, so C's next run loads the context
   from before the reset. Check: C's next packet after the reset is encoded
   from an empty dictionary.

9. Stale descriptor row in the lookup pipeline (WRITE_BYPASS, pipeline
   model). Beat B with ``in_last`` then beat A, on consecutive cycles, with
   both lanes unbound. B's row reads "memory"; the scheduler starts B's load
   and binds a lane, but the decision stage still holds the row it read and
   starts a second load of B. Test: a new channel's first packet followed
   at once by beats of other channels, with the context port answering in
   one cycle and in many; check that each channel is loaded once per run
   (context port address trace).

10. Hints that disagree. Found by an earlier form of the ownership model, in
    which the source obeyed its latest hint. Beat C without ``in_last``
    (lane 0); hint A after C (accepted); hint A after B (dropped, A already
    waits); beat A while C's packet is still open. The engine waits for C's
    packet boundary and C's last beat is behind A's: the ingress stalls for
    good. The model now lets the source obey the accepted hint; the
    specification has to say which hint binds the source.

Proposed specification changes
------------------------------

Under "Hints", after the first paragraph: "A hint for a failed channel is
dropped. A hinted channel that is leaving its lane or being written back is
loaded only after its last write response." In the interface manual
(Ingress stream), after the rule on a run's first data beat: "With several
hints for a channel, its run's first data beat must follow the last beat of
every predecessor they name. At most as many channels as there are lanes
may be inside a packet at one time."

Under "Run start", item 2: "the top sends the bind, and sends the run's
bytes only after the partition reports the rebind. The partition rebinds
when the lane has consumed every transfer sent before the bind." Under item
3: "If the partition's shadow holds a successor whose run has not started,
the shadow's copy is dropped and loaded for the unannounced run, and the
successor stays its lane's successor. A beat for a channel that is a successor not yet
loaded waits until it is loaded." Add: "The scheduler decides on a
channel's descriptor row as updated by every write still pending."

Under "Write-back", replace the second sentence: "If a successor of a
different channel for the partition's other lane is waiting, the write-back
and its load share one shadow turnaround." Replace the last paragraph's
second sentence: "Whether its load is a clear is decided after the write
response of its last write-back, when the load starts."

Under "Errors", add: "An error response removes the channel from every
lane's successor, and a failed channel is never loaded. A failed load still
completes its turnaround, so the unload in it is written back. CHANNEL_RESET
is ignored while the channel is bound, in a shadow, leaving its lane or
being written back, up to its last write response."
