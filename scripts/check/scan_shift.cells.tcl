# ============================================================================
# scan_shift.cells.tcl : simulation models of the kit cells
# ============================================================================

# Run by yosys -c with CELLS_LIBS (Liberty files) and CELLS_OUT (Verilog).
# Flops and gates come from the Liberty functions. The kit's own Verilog
# flops use blocking assignments and race in a shift, so they are never used.

set libraries $::env(CELLS_LIBS)
set output    $::env(CELLS_OUT)

proc liberty_text {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    return $text
}

# ---------------------------------------------------------------- clock gates and latches
# read_liberty gives a clock gate no output function and a latch a blocking
# assignment, so both are written from these templates instead.
set clock_gate_model {
module %NAME% (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_q;
  always @(CLK or ENA or SE)
    if (!CLK) enable_q <= ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule
}

set latch_model {
module %NAME% (CLK, D, Q);
  input      CLK;
  input      D;
  output reg Q;
  always @(CLK or D)
    if (%ENABLE%) Q <= D;
endmodule
}

set latches {}
set hand_models {}
set hand_written 0
foreach library $libraries {
    set text [liberty_text $library]

    # Macros such as the register file keep their RTL models
    if {[regexp {\mmemory\s*\(\s*\)} $text]} {
        puts "cells: $library holds a macro, skipped"
        continue
    }

    set cells {}
    foreach {match group} [regexp -all -indices -inline {\n\s*cell\s*\(\s*([^)\s]+)\s*\)} $text] {
        lappend cells [lindex $match 1] [string range $text {*}$group]
    }
    lappend cells [string length $text] {}
    foreach {start name} [lrange $cells 0 end-2] {end -} [lrange $cells 2 end] {
        set body [string range $text $start $end]
        if {[string first statetable $body] >= 0} {
            if {![string match ICG* $name]} {
                error "cells: $name has a state table but is no clock gate"
            }
            append hand_models [string map [list %NAME% $name] $clock_gate_model]
            incr hand_written
        } elseif {[regexp {\mlatch\s*\([^)]*\)\s*\{[^\}]*enable\s*:\s*"([^"]+)"} $body -> enable]} {
            set enable [string map {! ~} $enable]
            append hand_models [string map [list %NAME% $name %ENABLE% $enable] $latch_model]
            lappend latches $name
            incr hand_written
        }
    }

    yosys read_liberty -ignore_miss_func $library
}

# ---------------------------------------------------------------- write
# read_liberty drops the clock gates itself
foreach name $latches {
    yosys delete $name
}

# Each flop model gets only the register behind its output, and a buffer on
# its clock. Icarus merges equal clock events across the design, and every
# merge walks the whole clock net, which took minutes at the top. The buffer
# keeps each flop's event on a net of its own.
yosys opt_clean
yosys write_verilog -noattr $output

set channel [open $output]
set models [read $channel]
close $channel

set buffered {}
foreach model [lrange [split [string map {endmodule \x00} $models] \x00] 0 end-1] {
    if {[regsub -all {posedge CLK\M} $model {posedge clock_local} model]} {
        regsub {\);\n} $model ");\n  wire clock_local;\n" model
        append model "  buf (clock_local, CLK);\n"
    }
    append buffered $model endmodule
}

set channel [open $output w]
puts $channel $buffered
puts $channel $hand_models
close $channel
puts "cells: $hand_written clock gates and latches written by hand"
