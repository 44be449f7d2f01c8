==================================
M9: protocol models of release 1.1
==================================

Release 1.1 lets a reader read the segment that a line burst is still writing (Specification,
Stream group). The message model's ownership property put every used segment in its owner's
chain, which does not hold for a segment that is read before it is chained, and the model had
no word count that a read could run ahead of. The message model now has the constant
``RELEASE``, and with ``RELEASE`` 11 it follows the release 1.1 rules. The pipeline model holds
no segments and was not changed.

Model
=====

With release 1.1 every line burst allocates a segment at its first word and appends it at its
last, or frees it there if the burst failed. A reader whose chain is empty takes the segment
being written as its head, reads below the written count, may skip words that are not yet
written and waits at the end until the append. A flush frees the chained segments and clears
the reader. The new checks are a double free (an assertion in every free), a read of a word
that is not written (an assertion in the read), ownership with the segment being written, and
a reader that is part of the way into a segment it no longer holds. The credit sum was kept,
and it counts the segment being written because that segment is in use.

A first version read chained segments word by word as well. On two groups it reached
5,555,920 states in 286 s on two threads, over the run limit of 280 s. Every word of a chained
segment is written, so a chained head is now read out and freed in one step and the reader's
offset is cleared at the append, which gives 3,954,768 states. ``run.sh`` now runs four
threads by default.

Five faults are planted under the constant ``FAULT``. ``run.sh`` runs each on two groups and
one thread, and passes only if the first violation is the property that the fault is meant
to break. A wrong expected property and a clean model given as a fault were both seen to fail
the script, and a constant that is not in the model fails it too.

Results
=======

``make model`` at ``9a07fcf``, four threads, 512 s in all:

.. code-block:: text

   PASS: messages_two_groups: 2476752 states in 67s
   PASS: messages_one_group: 2427936 states in 65s
   PASS: reorder_pipeline: 63584 states in 4s
   PASS: reorder_pipeline_holding: 70104 states in 5s
   PASS: messages_r11_two_groups: 3954768 states in 143s
   PASS: messages_r11_one_group: 3466656 states in 130s
   PASS: messages_r11_flush_writing: "segment freed twice" violated as expected, 1496 states in 0s
   PASS: messages_r11_read_unwritten: "word read before it was written" violated as expected, 821 states in 0s
   PASS: messages_r11_free_unappended: "segment has one owner" violated as expected, 1473 states in 0s
   PASS: messages_r11_error_credit: "segment credits conserved" violated as expected, 1468 states in 0s
   PASS: messages_r11_flush_reader: "reader inside its head segment" violated as expected, 2374 states in 0s

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Configuration
     - States before
     - States after
     - Seconds after
   * - Messages, two groups
     - 2,476,752
     - 2,476,752
     - 67
   * - Messages, one group
     - 2,427,936
     - 2,427,936
     - 65
   * - Messages, two groups, release 1.1
     -
     - 3,954,768
     - 143
   * - Messages, one group, release 1.1
     -
     - 3,466,656
     - 130

The release 1.0 configurations give the state counts of the Specification from before the
change, so the switch leaves them as they were. About two thirds of each time is the progress
check, which rumur runs after the search.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Run
     - Fault
     - First violation
   * - ``flush_writing``
     - A flush also frees its stream's segment being written
     - ``segment freed twice``, at the burst's last word
   * - ``read_unwritten``
     - A reader reads the word whose write is issued in the same cycle
     - ``word read before it was written``
   * - ``free_unappended``
     - A reader frees the segment being written at its end, before the append
     - ``segment has one owner``
   * - ``error_credit``
     - A failed burst frees its segment at its end without its credit
     - ``segment credits conserved``
   * - ``flush_reader``
     - A flush leaves the reader's offset
     - ``reader inside its head segment``

Not checked
===========

A flush and an append of the same stream never fall in one step of the model. A flush follows
a failed word of the stream's own burst, which is then not appended, or a restart, which the
model sends only after an error. The rule that a flush includes the segment appended in its
cycle is therefore not exercised, and no planted fault can show it. A restart without an error,
which could meet an append in the group, stays outside the model. The one cycle between a
failed word and the stream's error, and word-level reading of chained segments, are not
modelled.

rumur was not installed on the machine at the start of this run, and was installed from its
Debian package (version 2025.02.02-1).
