Murphi models
=============

Two Murphi models check the hazards of the tile and front-end pipelines that
simulation reaches only by chance: the bank read-modify-write pipeline and the
reported-flag table. Each model is cut down to the smallest size at which the
hazards still collide, and each compares the pipeline against an in-order
reference. The models live in ``model/murphi`` and are checked with rumur.

Running the checks
------------------

Run ``make`` in ``model/murphi``. It generates and compiles a verifier for
every check, runs each under a limit of 300 s with 4 threads, and prints a
summary. The passing checks must end with no error, and the broken variants
must end with a counterexample. The exit status is nonzero if any check ends
otherwise. The verifiers, logs and exit codes are placed in ``build/murphi``.
For a broken variant of the bank model, ``trace_slots.py`` turns the trace in
the log into the list of slots that you see in the summary.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Expected result
     - States
     - Run time
   * - ``bank_pipeline``
     - no error
     - 22,777,126
     - 105 s
   * - ``bank_pipeline_every_start``
     - no error
     - 13,597,441
     - 51 s
   * - ``flag_table``
     - no error
     - 4,533,024
     - 36 s
   * - ``bank_zero_candidate``
     - counterexample
     - 2.2 million at the error
     - 7 s
   * - ``bank_fourth_forward``
     - counterexample
     - 0.4 million at the error
     - 1 s
   * - ``flag_forward``, ``flag_mask_from_lookup``, ``flag_clear_keeps_sets``
     - counterexample
     - under 30,000 at the error
     - under 1 s

The whole ``make`` takes about 4 minutes. The run times were measured with 4
threads. The state counts of the passing checks are exact, but a broken
variant stops at its first error, and with 4 threads the point at which that
happens, and the trace, vary from run to run.

Each broken variant is a constant at the top of its model that is false for
the design. The Makefile sets it to true in a copy of the model, and it stops
with an error if the edit did not apply.

Bank pipeline model
-------------------

``bank_pipeline.m`` holds one bank, cycle by cycle, with the registers of
edges 3 to 8:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register in the model
   * - 3
     - update register (operation and word)
   * - 4
     - SRAM output, read before the write of the same edge
   * - 5
     - read data and its corrupt flag
   * - 6
     - forwarded word, error flag of the SRAM word used, increments inc(e),
       inc(e+1) and inc(0), and the increment of the reference
   * - 7
     - loop register with the bumped and swept flags of its operation, the
       sweep data, and the in-order results; the two delayed copies
   * - 8
     - SRAM write, returned estimate and sweep export, checked here

Every edge is one transition. Stage 6 takes the word from the loop register
(the operation two slots ahead), then from the first and second delayed copies
(three and four slots ahead), and otherwise from the SRAM output, and only in
the last case is the corrupt flag of the SRAM word carried on. Stage 7 takes
the loop register as its base when the operation one slot ahead wrote the same
word, with inc(0) if that operation swept, inc(e+1) if it bumped the exponent,
and inc(e) otherwise. No other forwarding is modeled.

The model has two words of two buckets. A mantissa has 2 bits and the exponent
2 bits, so the top exponent is 3. The amount is 1 to 3, the compare value has 3
bits and each bucket has its own rounding bit. The overflow, halving and
saturation rules are those of the counter word, scaled to these widths. The
operations are idle, update, sweep and error injection, in any order. An
injection sets a corrupt flag on the stored word, and any other write clears
it.

The reference holds the in-order contents of both words. It applies each
operation at edge 7, in slot order, with the same picks, and the expected
results ride along in the loop register. When an operation leaves stage 8 the
model asserts the following:

* the written word equals the reference word after the operation;
* an update returns the normalized estimate of the reference;
* a sweep exports the reference word from before the clear;
* an SRAM error is reported (at edge 7) exactly when the last operation to the
  word was an injection five or more slots earlier.

The last one is stronger than asking that a corruption is reported only if no
operation reached the word within four slots, because it also requires the
report when none did. Deadlock freedom is checked with rumur's ``stuck``
detection.

Five cover properties must be hit, or the run fails: the loop takes a bumped
word, the loop takes a swept word over a raised exponent, stage 6 forwards
from four slots ahead, a corrupted SRAM word is used, and an update at the top
exponent saturates.

Bounds and start words
~~~~~~~~~~~~~~~~~~~~~~

``bank_pipeline`` starts from the zero words left by the post-reset clear and
issues at most 5 operations other than idle, with any number of idle slots.
Six operations take about 10 times as many states and do not finish in
300 s. Saturation needs six updates to one word after reset, so it is not
reached in this run.

``bank_pipeline_every_start`` starts from every pair of start words (64 values
for each word, including values that no sequence of updates reaches, such as
both mantissas zero at exponent 3) and issues at most 2 operations. It covers
saturation and every pair of operations at every word value.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SEC-DED code. A corruption is a flag, the word read is used as if it had
  been corrected, and a double error that changes the data is not modeled.
* The second bank and the ECC event count over banks and rows. The packet bank
  runs the same pipeline with an amount of 1.
* Weight write, the sweep buffer and its flow control, the front end, and the
  derivation of compare values and rounding bits from the random word. Every
  compare value and every pair of rounding bits is tried instead.
* The field widths of the design. Sequences of more than 5 operations after
  reset, and of more than 2 operations from other start words.

Decisions in the bank model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Operation i reads at edge i+4 and writes at edge i+8, so the SRAM write of
  operation i-4 falls on the read edge and the read returns the old word.
* At edge i+6 the loop register holds operation i-2, the first delayed copy
  i-3 and the second i-4. The newest match wins.
* The loop register carries a bumped flag and a swept flag for the loop
  selection. inc(e+1) is not used at the top exponent and is set to 0 there.
* An error is "used" when stage 6 took the SRAM word and stage 7 did not
  replace it by the loop register.
* The amount and the compare value are picked just before edge 6, and the
  bucket and the rounding bits just before edge 7, because no earlier stage
  reads them. This tries every descriptor and random word, while the early
  registers hold only the operation and the word. Compare values above the
  largest exponent in use, and rounding bits when no overflow can occur, change
  nothing and are not tried.
* The picks of one edge are separate rules, so that a state tries tens of rules
  rather than the product of all choices. The state counts include the states
  between the picks of an edge.
* Words and buckets are scalarsets, so rumur merges states that differ only by
  their numbering. The rounding bits are held as the bits of the target bucket
  and of the other bucket for that reason.
* The operation limit counts operations other than idle.

Note that a rumur ``for`` loop counts down when its bound is below its start,
so ``for i := 1 to 0`` runs twice. The model shifts with a ``while`` loop for
this reason. An earlier draft used the ``for`` loop, computed inc(0) as 0, and
still passed because the reference shared the function.

Counterexamples of the bank model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ZERO_CANDIDATE_BROKEN`` makes the loop use inc(e) after a sweep one slot
ahead. The shortest failing sequence raises the exponent of a word, sweeps it,
and updates it in the next slot:

.. list-table::
   :header-rows: 1

   * - Slot
     - Operation
   * - 0
     - update word W, bucket 0, amount 3
   * - 1
     - update W, bucket 0, amount 1 (the sum 4 overflows, so the exponent
       becomes 1)
   * - 2
     - idle
   * - 3
     - sweep W
   * - 4
     - update W, bucket 1, amount 1, compare value 1

The update in slot 4 takes the zero word from the loop register but adds
inc(1) = 0 of the stage-6 word instead of inc(0) = 1, so it writes the zero
word where the reference has 1 in bucket 1. A testbench case needs the same
shape: an update that raises the exponent, a sweep, and an update of the same
word in the next slot whose random bits make inc(e) differ from the amount.

``FOURTH_FORWARD_BROKEN`` drops the forward from four slots ahead. The
shortest failing sequence is an update of word W, three idle slots and a sweep
of W. The sweep reads W on the edge on which the update writes it, gets the
old word, and exports the zero word instead of the updated one. Another run
found an injection of W, a sweep of W in the next slot, three idle slots and a
second sweep of W. The second sweep reads the corrupted word that the
injection wrote, because the forward of the first sweep is missing, and it
reports an SRAM error that the reference does not expect. Both are testbench
cases.

Flag table model
----------------

``flag_table.m`` holds the reported-flag table with two SRAM words of two
flags, so four flag indices, and its valid bit per word. The SRAM starts with
every content and all valid bits clear.

The model has three steps per descriptor. The lookup register is loaded at
edge L from the SRAM bit of the flag, which reads as zero while the word's
valid bit is clear, and from the sets still in flight. The report is decided at
edge L+1, and the set is written at edge L+2, so d = 2. A heavy descriptor
whose flag is clear asks for a report, which is accepted when the report queue
has room, and only then is the set made.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - L
     - lookup: table bit, or forwarded set of the same index
   * - L+1
     - report decision and queue push
   * - L+2
     - set: whole word with only the new flag if the valid bit is clear, then
       the valid bit is set; otherwise a single-bit masked write

The queue holds 2 reports and is drained nondeterministically. Every edge
takes one heavy descriptor of any index or none. A table clear can occur on
any edge. It clears all valid bits, and the sets then in the lookup and
decision registers are discarded, although their reports count in the old
reporting epoch. A descriptor loaded into the lookup register on the clear edge
belongs to the new epoch. The run takes at most 8 heavy descriptors and 2
clears.

The model asserts the following:

* no flow is reported twice in one reporting epoch;
* a heavy descriptor of a flow that has not been reported in its epoch, and
  that finds room in the queue, is reported;
* the table holds exactly the flags set in the current reporting epoch, so no
  set erases another flag of the same word and no discarded set appears.

The second assertion replaces the fairness argument. A heavy flow that was
refused by a full queue is reported by its first later packet that finds room,
in every trace and without an assumption on the drain.

Cover properties require that a lookup sees the set decided on the same edge
(one slot ahead), that a lookup sees the set written on the same edge (two
slots ahead), that a heavy flow is refused by a full queue, that a set writes
a whole word, and that a set is in flight at a clear.

What the flag model leaves out: descriptors that are not heavy (they never ask
for a report), the report contents and the epoch number in them, the queue
beyond its fill level, the report stream, and the index width of the design.

Decisions in the flag model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The depth is d = 2. A lookup sees two sets in flight: the one decided on the
  same edge (one slot ahead) and the one written on the same edge (two slots
  ahead), which the SRAM read of that edge misses.
* The choice between the whole-word and the masked write is made at edge L+2
  from the valid bit as it is then, not as it was at the lookup.
* The queue has room when its fill level before the edge is below its depth.
* Forwarding skips a set of an older epoch, because the clear discards it.

Counterexamples of the flag model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FORWARD_BROKEN`` drops the forwarding of sets in flight. Two heavy
descriptors of one flow in consecutive slots, with room in the queue, both
report, so the flow is reported twice in one epoch.

``MASK_FROM_LOOKUP_BROKEN`` chooses the whole-word write from the valid bit
seen at lookup. Heavy descriptors of flags 0 and 1 of one invalid word, in
consecutive slots, both see the valid bit clear. The first set writes the word
with flag 0 and sets the valid bit, and the second writes the whole word again
with only flag 1, so flag 0 is erased.

``CLEAR_KEEPS_SETS_BROKEN`` lets a set that is in flight at a clear reach the
SRAM. A heavy descriptor followed by a table clear on the next edge leaves its
flag in the table of the new epoch, although no set of the new epoch made it,
so a later packet of the flow would not be reported in that epoch.

These three sequences are testbench cases for the front end.

Replay in the testbench
-----------------------

Each counterexample is replayed on the design through the top-level ports by
one run of the top-level testbench (``+test=NAME``), and the scoreboard checks
every return, export beat, report and ECC counter exactly. The testbench knows
the slot of a sweep operation in two places. After the slot in which
``epoch_tick`` is sampled, the front end can send the sweep of word 0 in the
fourth slot and not earlier, so the slots before it stay idle. The
``same_word`` run checks this: an update in the fourth slot after an idle third
slot is still exported, and the update in the fifth slot of the first case
below counts on the swept word. During a sweep with one idle slot in every 40,
each idle slot carries the next sweep operation, and no request follows word
255, so the slots after its sweep stay idle.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run
     - Sequence on the design
   * - ``ZERO_CANDIDATE_BROKEN``
     - ``same_word``
     - in the two slots after a tick, 9,000-byte updates of bucket 0 of word
       0 (the second raises the exponent to 1), an idle slot, the sweep of word
       0, and a 1,000-byte update of bucket 1 in the next slot, for which
       inc(1) would be 500
   * - ``FOURTH_FORWARD_BROKEN``, update and sweep
     - ``same_word``
     - an update of word 0 in the tick slot, three idle slots and the sweep of
       word 0
   * - ``FOURTH_FORWARD_BROKEN``, injection and two sweeps
     - ``ecc``
     - an injection of word 255, its sweep in the next slot, three idle slots,
       and an update of word 255 that must count on the zero word without an
       ECC event; the next epoch exports the word
   * - ``FORWARD_BROKEN``
     - ``heavy``
     - two 16,000-byte packets of a new flow in consecutive slots, and of
       another one two slots apart, each reported once
   * - ``MASK_FROM_LOOKUP_BROKEN``
     - ``heavy``
     - just after a table clear, new flows on two flags of one invalid flag
       word in consecutive slots, then one more packet of each, with exactly
       two reports
   * - ``CLEAR_KEEPS_SETS_BROKEN``
     - ``heavy``
     - a heavy packet of a new flow seven slots ahead of the word-255 sweep
       operation, so decided on the clear edge, then the same flow in the new
       reporting epoch, reported once in each epoch

In the injection trace the second sweep is replaced by an update, because the
top sweeps each word once per epoch. The update reads the word on the same
edge as the sweep would, so it meets the same hazard. In the clear case the six
slots after the heavy packet carry light flows, because they already belong to
the new reporting epoch and the scoreboard applies the clear only from the
sweep slot on.

Revision B0
-----------

Revision B0 changes the bank pipeline's model only in the range of the
amount, so ``bank_pipeline_b0.m`` is a copy with that range widened. The weight
lookup and the product are formed between edges 3 and 5, ahead of the loop,
and the model picks the amount and the compare value just before edge 6, when
the increment candidates are formed. Its registers, forwarding and loop are
therefore those of revision A0. What B0 adds is a weighted amount of 0, for a
weight of 0 or for a weight below 128 that rounds the amount down, and in the
packet bank an amount of 0 or 1. The copy takes amounts of 0 to 3 and adds a
sixth cover, that the loop takes the word ahead for an update of amount 0, at
which all three increment candidates are 0. Operation 4 reads and writes no
SRAM word, so the model's idle slots stand for it. The flag table model does
not change, because the per-class thresholds only decide whether a descriptor
is heavy, not how its flag is looked up, set or cleared.

Five operations after reset with amounts of 0 to 3 did not finish in 300 s
with 2 threads (26.4 million states when stopped, no error), so the copy is
checked in three cut-down runs. Together with the run of revision A0, which
covers five operations of amounts 1 to 3, they leave out only sequences of
five operations that contain both the amount 0 and the amount 3.

.. list-table:: Revision B0 checks, 2 threads
   :header-rows: 1

   * - Check
     - Bounds
     - Expected result
     - States
     - Run time
   * - ``bank_pipeline_b0``
     - 4 operations after reset, amounts 0 to 3
     - no error
     - 2,114,205
     - 23 s
   * - ``bank_pipeline_b0_five``
     - 5 operations after reset, amounts 0 to 2
     - no error
     - 7,688,980
     - 84 s
   * - ``bank_pipeline_b0_every_start``
     - 2 operations from every pair of start words, amounts 0 to 3
     - no error
     - 16,376,830
     - 175 s
   * - ``bank_b0_zero_candidate``
     - ``ZERO_CANDIDATE_BROKEN`` in the copy
     - counterexample
     - 0.6 million at the error
     - 5 s

Run them with ``make -C model/murphi -f b0.mk``, which uses the rules of the
model Makefile with these checks. The times above were measured with
``RUMUR_FLAGS='--threads 2 --deadlock-detection stuck'`` on that command line,
and the Makefile's own setting uses 4 threads. The broken variant fails with the same shape
as in revision A0: an update that raises the exponent of word W, a sweep of W,
and an update of W in the next slot, which adds inc(1) of the stage-6 word to
the zero word where the reference adds the amount.

The B0 model also leaves out the weight table and the order of its writes
against updates (a register written on edge 4 of operation 4 and read after
edge 3 of a later update, which the testbench covers), the product and the
fraction bits. The reference model checks the weighted increment itself.
