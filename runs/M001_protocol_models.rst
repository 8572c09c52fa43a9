.. ===========================================================================
.. M001_protocol_models.rst : first runs of both Murphi models
.. ===========================================================================

=====================================
M001 Protocol and Pipeline Models
=====================================

1. Run
======

``make model`` built both Murphi models with rumur, compiled them with
``-O2 -mcx16`` and ran them on 4 threads, at commit b1d473a.

2. Result
=========

Run on the rules of the interface as first written, the message model found
five faults (C1 to C5) and the pipeline model two (P1, P2). With the rule
changes that ``doc/models.rst`` records, both pass. The following table gives
the final runs.

==========  ============  ==============  ========  ===========
Model       States        Rules fired     Time      Result
==========  ============  ==============  ========  ===========
message     21,923,578    86,093,318      205 s     no error
pipeline    4,666,120     14,346,207      114 s     no error
==========  ============  ==============  ========  ===========

3. Decision
===========

The interface's wait, service, retirement and requester rules were changed
as ``doc/models.rst`` states, the slice RTL was changed to follow them, and
design-review rows DR-14 to DR-17 record the faults.

4. Not checked
==============

The message model holds one line and at most two requests per agent between
quiet points, and leaves out silent eviction and the error paths. The
pipeline model holds one line, no forwards, and only the received bits of
the response word. The message model uses 205 of its 300 s budget.
