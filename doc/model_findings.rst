MPATX model findings
====================

The ordering and replay rules of the context pipeline and of the
retransmit records are checked by two Murphi models, described with their
sizes and limits in the Murphi models note in ``model/murphi``. You run them with
``make model``. Each finding below came from a counterexample of one model
with one rule removed (``make model-variant``), or from a trace that the
full model reported while it was written. Every finding gives the rule that
the specification keeps and the bench run that covers it on the RTL, or
says that none does.

Results
-------

Both models pass with every rule in place. The figures are from
``make model`` (rumur 2025.02.02, 4 threads).

======================  ==========  ===========  =====
Model                   States      Rules fired  Time
======================  ==========  ===========  =====
mpatx_messages          13,898,774  63,442,990   60 s
mpatx_context_pipeline  4,090,404   30,554,736   131 s
======================  ==========  ===========  =====

Context pipeline
----------------

The pipeline model names the stages A (match and read, cycle t), B
(match bits registered, t+1), U (select and merge, t+2) and W (write-back
into the write buffer and record write, t+3).

**Newest value first.** With segment, OP_SETUP and segment of one
connection in consecutive cycles, the third op finds the OP_SETUP result in
W and the first segment's result in the write buffer. A select that takes
the buffer first frames the segment at the position before the setup.
Rule: stage U takes W, then the buffer value captured in B, then the SRAM
word. Bench: ``+test=pipeline``, a segment, OP_SETUP and a segment of one
connection back to back.

**Resent segments do not forward.** Segment, resent segment and segment of
one connection in consecutive cycles: if the resent segment takes part in
the match, the second segment is framed at the resent FPDU's end. Rule:
resent segments are excluded from every match. Bench: ``+test=pipeline``,
the A, R, A case with single-beat segments.

**Configuration goes through the pipeline.** A segment of a disabled
connection is accepted, and OP_SETUP of that connection follows three cycles
later. If the setup writes the SRAM word directly, the segment's buffered
write-back drains after it and the connection is disabled again. Rule:
configuration writes are read-merge-write ops of the pipeline, with the
same forwarding and buffer. Bench: ``+test=pipeline``, OP_SETUP,
OP_TEARDOWN and OP_SET_MSS right behind a segment of the same connection,
and a segment right behind each.

**A hit holds its bank.** A segment whose connection hits the write buffer
skips the SRAM read and leaves its bank free, so the buffer entry drains in
that cycle and is gone when the segment reaches U. Rule: an op in stage A
holds its context bank for that cycle whether or not it reads. The RTL
keeps the rule in another form: an op that hits the write buffer still
reads its bank, and only an op that hits an older op in stages B to W
skips the read, taking that op's result. Bench: ``+test=pipeline``, the
A, B, A sequences and random single-beat segments on four connections.
No case places two segments exactly four cycles apart.

**The stall counts write-backs in flight.** With both connections in
separate banks and a one-entry buffer, segments of connections 0 and 1 and,
four cycles later, another of connection 0 overflow the buffer: the entry of
connection 0 cannot drain because the new segment holds its bank, and the
write-back of connection 1 arrives. A stall on a full buffer comes too late.
Rule: the input stalls when the connections that hold or will hold an
entry (buffer, stages B to W, and the new op) would exceed the buffer.
Bench: ``+test=pipeline``, 400 single-beat segments on 64 connections of
one bank, more than the buffer has entries, with checks that no context is
lost.

**Reset drops the write buffer.** A segment and OP_SETUP, then a core reset
before the write-back drains: the drained setup enables the connection
after the sweep. Rule: a core reset empties the write buffer and the record
buffer with the pipeline, and every connection is disabled after the sweep.
Bench: ``+test=reset``, core resets in mid-traffic at six points of the
clock cycle, each followed by a segment in the first cycle after the sweep,
which must be dropped. No case places the reset right after OP_SETUP.

**Writes win when the record buffer is nearly full.** With a one-entry
record buffer and the command read always first, OP_SETUP and two segments
of connection 0 back to back, with a command on slot 0, lose a record: the
read holds the bank of the first record write and the second arrives. With
two entries and the rule removed no counterexample was found, because the
read takes its bank for one cycle in four. With the rule in place a
one-entry record buffer also passes, with the same states as two entries,
so at these sizes the buffer never holds a second entry and an input stall
on a nearly full record buffer would never act. Rule: while the record buffer is
at most one entry from full, a pending write beats the command read in its
bank. Bench: ``+test=retransmit``, a command landing on back-to-back
record writes of one bank, then a resend of both segments.

Messages
--------

**Resends are matched, never waited on.** Taking resends by order, a
resent segment for which no entry is queued (its command was refused, or
never sent) waits for an entry that never comes, and the segment port
deadlocks. Rule: a resend is matched on connection, slot and tag; with no
match it is consumed and answered EV_RESEND_UNMATCHED. Bench:
``+test=retransmit``, a refused command followed by its resend, and resends
in the opposite order to their commands.

**A repeated command reuses its entry.** Without it, the same command twice
fills the two-entry queue with one FPDU. Rule: a command equal to a queued
entry reuses it. Bench: ``+test=retransmit``, the same command twice and
then one more command, which must be taken.

**The newest record write is forwarded.** Two writes of one record address
wait in the record buffer (the slot was reused after OP_SETUP); a command
that forwards the older one reads a stale tag. Rule: the command forwards
the newest pending write of its address, and the buffer drains each
address in order. Bench: ``+test=retransmit``, commands for records that
may still be buffered, and a command after its slot was reused. No case
holds two writes of one address in the buffer at once.

**Configuration frees queued entries.** Without the free, an entry queued
before OP_SETUP survives it, and a resend of the new setup with the same
slot and tag is framed at the old position. Rule: OP_SETUP, OP_TEARDOWN and
OP_DISCARD free every queued entry of their connection. Bench:
``+test=retransmit``, OP_DISCARD, OP_TEARDOWN and OP_SETUP with entries
queued, then resends that must be answered EV_RESEND_UNMATCHED.

**Configuration also cancels a command in processing.** A command is
accepted, OP_SETUP of its connection is accepted while the record read is
still in progress, and the command completes afterwards: it queues the
position of the earlier setup, which no free removes. Rule: OP_SETUP,
OP_TEARDOWN and OP_DISCARD cancel a command of their connection that is
being processed, so a matching record is not queued. The RTL cancels the
command when the discard of the packet acts while the command is in
process. No bench run has this case, and it is a listed miss.

**Engine obligations.** The first full runs stopped on two traces that are
faults of the engine rather than of the block, because records survive
OP_SETUP. A command offered before OP_SETUP and accepted after it, and a
command that names an FPDU of an earlier setup, both queue an old position
that a resend of the new setup then matches. The specification therefore
requires that the engine name only FPDUs of the current setup and send no
OP_SETUP while a command of that connection waits on the retransmit port.
These are rules of use and have no bench case.

**Reset invalidates records.** If records survive a core reset, a command
after the sweep matches a record written before it. Rule: the sweep writes
every record invalid and the reset drops the record buffer, the queue and a
command in processing. Bench: ``+test=reset``, a command in the first
cycle after the sweep, which must be refused with ST_NO_RECORD. The command
names connection 3, slot 0 and tag 0, so it names an FPDU sent before the
reset only when the traffic happened to send one.

Release 1.1
-----------

Release 1.1 checks a resent segment against its connection's enable and
CONTROL.tx_enable ahead of the queue match. The models of this release are
the release 1.0 models with the patch ``eco/murphi.patch``, which adds the
check, writes of CONTROL.tx_enable to the message model, and the resend's
context read to the pipeline model. The Murphi models note in
``model/murphi`` of a patched copy gives their sizes and limits. Both pass
with every rule in place. The figures are from ``make model`` in a copy of
the repository with the patch applied (rumur 2025.02.02, 4 threads, on a
machine shared with layout runs).

======================  ==========  ===========  =====
Model                   States      Rules fired  Time
======================  ==========  ===========  =====
mpatx_messages          19,512,284  88,333,568   100 s
mpatx_context_pipeline  5,578,340   41,614,048   190 s
======================  ==========  ===========  =====

Every rule switch of both models, the three new ones included, gave a
counterexample with ``make model-variant`` in the same copy, except the two
pipeline switches that gave none in release 1.0 as well (V_READ_WINS at two
record-buffer entries and V_FORWARD_OLDEST_RECORD). V_READ_WINS with
``RB_SIZE: 1`` still loses a record write.

**Resends are checked against the enables.** A command accepted after
OP_TEARDOWN of its connection still finds its record, which survives the
teardown, and queues an entry. Without the check the resend that follows
leaves as an FPDU of the closed connection. Rule: a resend is dropped with
ST_DISABLED while its connection or transmission is disabled, and frees
the entry it matches. Bench: +test=resend_disabled of release 1.1
(eco/bench.patch).

**A resend takes the newest context.** OP_SETUP and a resend of its
connection back to back: a resend that reads only the SRAM word sees the
enable from before the setup, whose write-back is still in the pipeline.
Rule: a resend reads its context through the same forwarding as every
other context op. Bench: +test=resend_disabled of release 1.1, resends
right behind OP_SETUP and OP_TEARDOWN.

**An op in stage W that writes nothing is no hit.** A resend and, three
cycles later, a segment of the same connection: the segment sees the
resend in W, skips the read and finds neither a forwarded nor a read
context at U, because the resend makes no buffer entry. Rule: stage A
counts an op in W as a hit only if it writes back. The same holds for a
dropped segment and OP_READ_CONTEXT, which also write nothing in the RTL,
and the MPATX specification now states it in section Context pipeline. The
RTL of release 1.0 meets it, because stage 1 reads the bank for every
context op but OP_SETUP and matches only the ops in stages 2 and 3. Bench:
+test=pipeline of release 1.1, a resend followed 1 to 6 cycles later by a
segment of its connection.

Open points
-----------

In release 1.0 a resent segment that matches an entry of a torn-down
connection is framed, since the match does not look at the enable bit.
Release 1.1 drops it (section Release 1.1). The pipeline model does not
check that a command read waiting behind writes of its bank finishes under
endless traffic, because its liveness pass did not fit the time limit.

Differences in the RTL
----------------------

The pipeline model lets every context op write back, a dropped segment with
its unchanged word. In the RTL only a framed segment, OP_SETUP, OP_TEARDOWN
and OP_SET_MSS write into the write buffer. A dropped segment and
OP_READ_CONTEXT pass their unchanged word to the ops behind them through
the stage U and stage W selects, which the model's W value stands for, but
they make no buffer entry. The stall count still includes every segment
until its stage W decision. The release 1.0 model has not been run with this
form of the rule, so the RTL relies on the bench for it. The release 1.1
model runs it for resent segments, which write nothing back there either,
but not for dropped segments or OP_READ_CONTEXT.
