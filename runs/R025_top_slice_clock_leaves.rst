.. ===========================================================================
.. R025_top_slice_clock_leaves.rst : the top with a leaf per slice clock pin
.. ===========================================================================

==============================================
R025 Top with a Leaf per Slice Clock Pin
==============================================

1. Run
======

``make top-grt`` (6 threads) ran at commit ddc3036 from synthesis, because
the register crossing's RTL (review case R2) and the shift-mode constraints
had changed. The tree took ``-macro_clustering_size 1``, so that each slice
clock pin would get a leaf of its own. Placement now reran with the views as
an input. The slice is that of run R018, the views those of commit b2c69d9.
The run was stopped in the global route's hold repair.

2. Results
==========

==============================  ===================  ===================
Figure                          R024                 R025
==============================  ===================  ===================
tree: setup, hold (estimate)    +13.5 ps, +19.0 ps   +10.3 ps, +19.6 ps
tree: hold buffers              5,680                6,131
global route overflow           (stopped before)     0 on every layer
global route: setup repair      -108.3 to +10.5 ps   -74.7 to +11.0 ps
global route: hold              -107.7 ps at         -138.6 ps at
                                ``u_slice2``         ``u_slice0/rsp_data``,
                                                     -134.6 ps at
                                                     ``u_slice3/mem_credit``
==============================  ===================  ===================

3. Diagnosis
============

The option did not change the slices' clock nets. Each slice clock pin still
shares a net with the pin of the slice below or above it, driven by a
``BUFx16f`` that the tree's wire repair placed in the channel between the
slice rows. Hold at the slices' inputs fails only at FF and only with
global-route wires, on paths whose setup at SS leaves no room for the
delay that FF needs.

A trial on the tree's database, outside the flow, put a ``BUFx16f`` beside
each slice clock pin. With placement wires the edge at the pin went from
143 ps to 15 ps, but the view's hold time there moved only from 88.6 ps to
82.3 ps, and the worst hold into the eight slices changed by -18 to +21 ps
per slice. The miss therefore comes mainly from the difference between the
slices' clock arrival and the steering registers' at FF, against a tree
balanced at SS, and the long clock wires to the slices that do not scale
with the corner. The next step is to balance the slices' clock pins at FF
as well (a buffer beside each pin and a tree built from buffers to match
the register tree), then judge again at global routing.

4. Not checked
==============

Nothing was routed. The top's figures in the README remain those of run
R013.
