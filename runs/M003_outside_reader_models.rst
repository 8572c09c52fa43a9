.. ===========================================================================
.. M003_outside_reader_models.rst : models with a reader outside the mask
.. ===========================================================================

==========================================
M003 Models with a Reader outside the Mask
==========================================

1. Run
======

The message model was given an agent outside the participant mask, which
reads shared, is never snooped and caches nothing, and three rules for an
agent in M that answers it (constants ``OUTSIDE`` and ``OUTSIDE_RULE``). It
was also given the narrower memory hold of the slice (``NARROW_HOLD``).
``make model`` then ran both models on 2 threads of the shared machine.

2. Cause and Fix
================

Every rule for the holder fails with the outside reader, in a few seconds:

==========================================  ===========  =====================
Rule of the agent in M                      States       Error
==========================================  ===========  =====================
hands the line on whole (as built)          91,440       read returned stale
                                                         data
sends a copy and stays in M                 31,022       second data for one
                                                         request
writes the line back first                  368,975      outside read returned
                                                         data older than its
                                                         request
==========================================  ===========  =====================

The last trace has no forward to the outside reader at all. The line passes
between two participants while the outside reader's snoops are on their
way, and memory is read stale. Only a snoop of the reader would order the
two reads, so the fix is a rule of the configuration: every node that sends
requests is in ``PARTICIPANTS`` (Baroghil-HA Interface, sections 5.1 and
5.5, and change C7 of the models document). The home is unchanged.

The narrower hold, of only the reads answered by the forwarding agent after
its forward, gave no error::

    No error found.
    9042946 states, 35299391 rules fired in 333s.

It was run on 1 thread and is not built into the slice.

3. Result
=========

On 2 threads the message model ran past the 300 s limit (15.2 million of
its 21.9 million states at 294 s), so it was cut down. The three agents now
issue at most four requests together between quiet points, besides the
limit of two each. Every counterexample of changes C1 to C6 is still found
with the cut, each rule removed alone. The table gives ``make model`` before
and after.

==========  ========  ============  ===========  ========  ===========
Model       Threads   States        Rules fired  Time      Result
==========  ========  ============  ===========  ========  ===========
message     4         21,923,578    86,093,318   219 s     no error
message     2         15,190,000    --           300 s     time limit
message     2, cut    9,036,911     35,278,228   175 s     no error
pipeline    2         4,666,120     14,346,207   227 s     no error
==========  ========  ============  ===========  ========  ===========

4. Not checked
==============

The cut leaves out a fifth and sixth request between quiet points, which no
counterexample found so far needs. The outside agent is checked only with
the cut and at one line, and the node that caches nothing but is in the mask
is not modelled apart from the participants, whose only missing behaviour
is the silent drop of a clean copy. The narrower hold was checked on the
message model only, which has one line, and not on the pipeline model.
