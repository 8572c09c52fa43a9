.. ===========================================================================
.. R021_flat_timing_and_views.rst : flat timing of R013 against the views
.. ===========================================================================

=========================================
R021 Flat Timing and the Slice's Views
=========================================

1. Run
======

Flat timing of run R013 (the top of commit 176a310 with the slices of run
R009) failed where neither level's own sign-off did: setup at a scan input
inside slice 7 at SS, and hold at slice 1's request inputs at FF, 73 ps
worse than the top's own worst. This run traced both on the existing data
in sta and openroad sessions only. The flat script was run before and after
its change, the slice's fast and slow views were written again from run
R009's layout with the changed view writer, and the top was timed in sta
against the old and the new views with the sign-off's netlist, extraction
and SDC. With the old views these sessions give the sign-off's own figures
(func FF hold -26.7 ps, +8.6 ps at slice 1's inputs).

2. Setup at slice 7's scan input
================================

The path starts at the top's port ``scan_in[29]``, which mode func times
against ``clk_core`` with 125 ps outside::

    Startpoint: scan_in[29] (input port clocked by clk_core)
    Endpoint: u_slice7/u_rsp_merge.response_responder_q[2]$_DFFE_PP_
      712.9  clock network delay at _43503_/CLK (reference register)
      125.0  837.9 ^ input external delay
       75.9  913.8 ^ scan_in[29] (in)
       63.8  977.5 ^ input254/Y (BUFx3_ASAP7_75t_L)        76.7 fF
      617.5 1595.0 ^ u_slice7/hold6382/A       slew 1866.7 ps
      270.9 1865.9 ^ u_slice7/hold6382/Y (BUFx2_ASAP7_75t_R)
             1984.5 ^ ...response_responder_q[2]$_DFFE_PP_/SI
             1766.0   data required time
             -218.5   slack (VIOLATED)

The flop is the first of the slice's chain 1, behind four hold buffers on
the slice's ``scan_in[1]``. ``scan_en`` is not the cause: it is held at 0 at
every slice's pin and at the flop's SE in the flat session, and the cell's
unconditioned SI check is timed in both levels' own runs as well. Two faults
add up.

* The top's input buffer drives 12.4 kOhm and 76 fF of route to slice 7, so
  the pin sees a 1.87 ns transition and the slice's first buffer takes
  271 ps instead of about 50 ps. The view's setup check is a scalar for a
  sharp edge, and its pins had no transition limit, so the top's repair
  and slew check passed the net. The top's own run reads +120.5 ps here.
* The top's SDC counts port budgets from the register nearest the mean
  clock arrival. The top's sign-off skips the slices, but the flat session
  counted their registers too, which moved the reference from 640.4 to
  712.9 ps at SS (68.9 ps at FF).

The flat script now cuts the slices' clock inputs while the SDC is read,
which gives the sign-off's reference, and the path reads -146.0 ps. The
rest is the top's net, which the new views' 320 ps pin limit now reports in
the top's own slew check (1,866 ps at ``u_slice7/scan_in[1]``). It must be
repaired in the top's next build.

3. Hold at slice 1's request inputs
===================================

The worst flat path at FF runs from the steering registers through nine of
the top's hold buffers and two of the slice's. Its capture clock reaches
the slice over 200 ps of wire::

    Startpoint: u_steer.slice_req_data[62]$_DFFE_PP_
    Endpoint: u_slice1/u_intake.link_node[1]$_DFFE_PP_
      16.4  210.4 ^ max_length1803/Y (BUFx12f_ASAP7_75t_SL)  54.7 fF
     199.9  410.2 ^ u_slice1/delaybuf_12_clk_core/A   slew 602.3 ps
            599.8 ^ u_slice1/u_intake.link_node[1]$_DFFE_PP_/CLK
            605.8   data required time
            505.6   data arrival time
           -100.2   slack (VIOLATED)

The view writer had two faults. Its extraction filled only the database,
so the timing model was written from a slice without wires (27,709 drivers
unannotated). Its driver stub replaced the command in the sta namespace,
but read_sdc runs the SDC at global level, where the imported alias still
reached the original, so every arc counted a BUFx2 driver. The fast view's
arcs compare as follows with the flat netlist's paths through the slice.
The flat figures count from the slice's pins at the top's own arrival with
the new view, which is within 1 ps of flat timing's arrival at the first
buffer inside.

===============================================  =========  =========  =====
Arc (FF)                                         Old view   New view   Flat
===============================================  =========  =========  =====
Clock pin capacitance (fF)                       5.43       15.78      15.78
Clock insertion, min and max (ps)                119, 147   133, 169
Hold at ``req_data[33]``, fall (ps)              112.7      117.8      139.9
Clock to ``cmp_valid`` at 8.8 fF, rise (ps)      206.0      236.7      262
===============================================  =========  =========  =====

The flat figures are slice 3's clock from the pin to the flop (185.1 ps)
plus the flop's hold (4.2 ps) less the data's 49.4 ps from the pin, and
slice 1's clock from the pin to its output buffer. At SS the new view's
insertion is 15 to 18 ps longer and its clock-to-output 44 ps longer
(395.9 against 352.0 ps).

The missing 10.3 fF of wire at every slice's clock pin, behind the top's
resistive clock wires, made the top's own run see the clock arrive up to
62 ps early at slices 0 to 3. With the new view the top's own run and flat
timing agree on the clock at the pins (409.3 and 410.2 ps at slice 1). The
top's own FF hold at the request inputs compares as follows by slice.

=====  =============  ========  ========  ===============
Slice  Old view       New view  Flat      Clock slew at
       (sign-off)                         the pin, new
=====  =============  ========  ========  ===============
0      +58.8          +9.7      -10.9     under 320 ps
1      +8.6           -73.4     -100.2    599 ps
2      -5.5           -52.4     -73.8     under 320 ps
3      -26.7          -70.1     -92.2     491 ps
4      +110.8         +72.1     +74.4     under 320 ps
5      +110.1         +100.9    +104.3    under 320 ps
6      +84.8          +78.9     +91.1     under 320 ps
7      +132.3         +117.1    +124.4    under 320 ps
=====  =============  ========  ========  ===============

The 21 to 27 ps left at slices 0 to 3 comes from the slow clock edge at
the pin and the slice's clock wire behind a resistive top wire, which a
scalar view with a lumped pin cannot carry (in the writer's session the
hold arc alone grows by 18 ps from a sharp edge to 600 ps). Slices 4 to 7,
whose clock pins are driven from nearby buffers, agree within 12 ps. The
top's own run will therefore see the flat hold once it is rebuilt against
the new views with its clock tree ending in a buffer beside each slice's
clock pin. The pins' 320 ps limit makes the top's slew check report slices
1 and 3 until then.

4. Checked and found right
==========================

Every slice instance is annotated with ``-path``. The flat session leaves
2,769 drivers unannotated, all without loads: 2,634 dummy clock loads, 88
unused register-file outputs and 47 unused top inputs. Mode func holds
``scan_en`` and ``test_mode`` at 0 through the hierarchy, shift holds them
at 1, and the derates (5%, the register file 10%) and uncertainties are
those of both levels' SDC. The clocks propagate through the top's
multiplexers into every slice's tree. Each view holds its own corner's
arcs. The constraints are not the cause of either failure.

5. Results
==========

Flat timing on run R013 gives these worst slacks, in ps, before and after
the change of the flat script. Register-to-register paths are unchanged.

=====  ======  ==============  =============  ============  ===========
Mode   Corner  Setup before    Setup after    Hold before   Hold after
=====  ======  ==============  =============  ============  ===========
func   SS      -218.5          -146.0         -27.1         -27.1
func   FF      +84.8           +153.6         -100.2        -100.2
shift  SS      +1,194.9        +1,194.9       -400.9        -400.9
shift  FF      +1,222.2        +1,222.2       -273.7        -273.7
=====  ======  ==============  =============  ============  ===========

The total negative setup slack at func SS goes from -739.2 to -642.8 ps.
The top's own func timing with the new views reads setup +16.2 ps and hold
+3.7 ps at SS, as in its sign-off, and setup +241.5 ps and hold -73.4 ps at
FF, against +300.6 and -26.7 ps with the old views in the same session.

6. Not run
==========

The views in the build are not regenerated, and the top is not rebuilt
against the new views, so its repair has not yet seen the pins' limit.
The top's own run with the new views was made in sta at func SS and FF
only. Flat timing covers SS and FF, not TT.
