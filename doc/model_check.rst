Model checking
==============

The ordering of updates, forwarding, dirty-state write-back and flushes is
checked in two Murphi models in ``model/murphi/`` before the RTL of the hazard
tracker, accumulator and flush engine is written. ``make model`` runs both
with Rumur. It is not part of CI, and a run longer than five minutes fails.
Row data in both models is the XOR of one bit per update or beat, so a
contribution that is lost, doubled or misplaced changes the row. A sequential
reference applies the same contributions in descriptor order.

Models
------

The message model exchanges one message per step between the dispatcher, the
update pipeline, the write-back queue, the flush engine and the egress
receiver. A message that its receiver does not expect is an error. The
pipeline model steps the update pipeline one ``core_clk`` cycle at a time,
with stages 0 to 5, the merge and its forward paths, the accumulator, the
current-block dirty register, the write-back queue and the flush engine on
the shared dirty-state port. The write-back queue takes the port before the
flush engine, and each write-back takes a read cycle and a write cycle. A
read of a row on the edge that writes it returns an undefined value there,
and merging it is an error. A beat skips its array read when a forward will
supply its row or when the block summary and the current-block register show
the row clean, and its merge then takes zero below the forwards. Stage 0
holds only for an uncleared half, a full write-back queue or a profile that
is not loaded.

The flush engine of the pipeline model reads a half's dirty word on the port.
It then reads each dirty row and zeroes it on the next cycle, while the zero
write of the dirty word waits for the port behind the write-back queue. The
zero write clears the block's summary bit. The read of the half's last row
releases the half to later beats, and it waits until the zero write has the
port, so the zero lands before any later write-back of the word reads it. The
engine reads the next dirty word only after the zero write of the one before.
With ``RELEASE_AFTER_ZERO`` false, the read of the last row releases the half
at once and the summary bit is cleared at the dirty-word read.

The states, rules and run times in the table are those of ``make model`` on
the models as committed.

============================ ======================== ========================
Item                         Message model            Pipeline model
============================ ======================== ========================
windows                      2                        2
halves a window              2 of 1 row               2 of 1 row
block                        1 row                    1 row
slots                        not modeled              2
run                          4 descriptors            3 beats and 2 flushes
descriptor queue             2                        not modeled
write-back queue             2                        2
flush queue                  2                        2
states explored              5,735,881                5,616,552
rules fired                  18,360,186               10,963,630
run time on two threads      87 s                     62 s
============================ ======================== ========================

Properties
----------

=============== ============================================================
Property        Check
=============== ============================================================
ownership       No beat, dirty register or write-back entry names a half
                while the flush engine holds it.
data            Every flushed row is the XOR of exactly the updates accepted
                since the previous flush of its window and carries the
                parity set that the flush copied. A flush finds dirty
                exactly the rows that the reference marks dirty. Every
                written row equals the reference in every slot, touched or
                not.
zero            A half is zero and clean when its flush releases it in the
                message model, and before a later beat reads it in the
                pipeline model. No clean row holds a nonzero value.
order           Flushes leave in descriptor order, with rows in offset order
                and ``tlast`` on the last row or on the single empty beat.
skipped read    The merge takes the array read only when the read was
                clocked for that beat, and a beat skipped as clean finds its
                row zero in the array.
latency         Every beat is written 5 cycles after the ingress register
                takes it, not counting hold cycles, within the bound of 7.
progress        No reachable state other than the finished one stutters. The
                message model also proves that the run can always finish.
=============== ============================================================

Cover points in the pipeline model confirm that each hold reason, the
forward from stage 4, the forward from stage 5 in place of a read during the
write, a read of a row written one cycle earlier, both reasons to skip a read,
a read of a block that the summary marks, a clean skip while the half's
read output still shows a flushed row, and a last row that waits for the
zero write of its dirty word are reached.

``make model-cases`` runs three variants of the pipeline model, each with one
rule broken, and passes only when the model passes and each variant fails
with its own error. Known clean taken without the summary merges zero over a
row written three cycles earlier, and a skipped beat that merges the read
data takes a read that was never clocked.

The variants run on one thread, whose search order is fixed, so each stops
on the same state in every run. On two threads the order changes from run to
run, and the variant below sometimes stopped first on the invariant
``drained array matches the reference``.

With ``RELEASE_AFTER_ZERO`` false the pipeline model fails with
``flush missed a dirty row`` in a trace of 14 cycles, after 5,218,284 states
and about 100 s. An update of window B queues a write-back while a flush of
window A reads the dirty word of A's half 0. The read of the half's row then
releases the half while the zero write waits behind B's write-back. An update
of A enters the half at once, and its write-back also takes the port ahead of
the zero write, which then erases the beat's dirty mark. The second flush of
A finds the row clean although it holds the update.

Left out
--------

The models leave out the dirty word's lane and group masks, the GF(2^8)
arithmetic, blocks and halves of more than one row, refusals other than the
parity set, resets, the register port, the profile loader and the ingress
skid. The pipeline model always accepts egress. The Python reference model
covers the arithmetic, masks and refusals.

The message model clears a half's dirty state and releases the half in one
step, with no dirty-state port. The flush engine of the pipeline model reads
the dirty word of every block and fetches one half at a time, where the RTL
reads only blocks whose summary bit is set and fetches ahead into a two-word
buffer. No beat enters a half between its dirty-word read and its zero write,
so the pipeline model cannot tell a summary bit cleared at the read from one
cleared at the zero write.

Decisions
---------

The models forced these rules, which the RTL follows:

- A flush waits only for work ahead of it in descriptor order, including
  beats of an earlier update that have not yet arrived on ingress. Every
  beat, dirty register and write-back entry carries its place in that order.
- The flush engine holds the last dirty row it has read until it knows
  whether another follows, so that ``tlast`` goes on that row.
- Update descriptors enter the pipeline in order. A later update that took a
  free slot ahead of an earlier one deadlocked with a flush between them.
- Stage 5 is valid only in the cycle after a write. Kept longer, it forwarded
  a row that a flush had cleared.
- An empty flush carries parity set 0, because a window with an empty parity
  set latch is clean.
- Stage 0 counts the write-back queue as full while its head is still being
  written. Three single-beat updates of one row on consecutive cycles then
  hold the third one cycle, so no beat matches stages 4 and 5 at once. The
  merge still gives stage 4 priority.

Each sequence that broke a model, or a variant of a model with one rule
changed, is a directed case of the testbench:

#. A single-beat update followed at once by a flush of its window, in both
   halves.
#. Two updates of one row with one idle cycle between them.
#. An update of a row, a flush of its window, and an update of the same row
   after the flush has cleared it.
#. Updates with parity sets 0 and 1 on one window with a flush between them.
#. Two updates of a window, the second in half 1 only, a flush of the window,
   and an update of the window that spans both halves.
