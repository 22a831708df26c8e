# Output queue equivalence
set queue_source [expr {[info exists ::env(QUEUE_SOURCE)] ? $::env(QUEUE_SOURCE) : "rtl/tess_output_queue.sv"}]
set held_rule [expr {[info exists ::env(QUEUE_HELD_RULE)] ? $::env(QUEUE_HELD_RULE) : 1}]
set work [file normalize $::env(QUEUE_WORK)]
file mkdir $work

proc finish {status message} {
  puts "QUEUE EQUIV $status: $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set sources [list rtl/tess_pkg.sv tests/cases/tess_output_queue_direct.sv $queue_source rtl/tess_clock_gate.sv \
  tb/models/asap7_clock_gate.v tb/queue_equiv_miter.sv]
foreach file $sources {
  if {![file exists $file]} { finish FAIL "can't run, no $file" }
}
puts "queue-equiv: $queue_source against tests/cases/tess_output_queue_direct.sv, held rule $held_rule"

# Elaborate the miter with the cell model of the entry gates
puts "queue-equiv: elaborating the miter"
yosys read_slang {*}$sources --top queue_equiv_miter -G HELD_RULE=$held_rule
yosys hierarchy -check -top queue_equiv_miter
yosys proc
yosys flatten
yosys select -assert-count 6 t:\$dlatch
yosys select -assert-count 6 w:*.entry_clock %co1:+\[CLK\] t:\$dff %i

# Step every register and latch on one global clock
# Each clock edge is then a low step followed by a high step, and an entry loads only on an edge of its own gated
# clock, so neither ABC nor sat can treat the entries as loading in every cycle. The clock is a free input, so the
# proof also covers steps in which it does not toggle.
yosys clk2fflogic
yosys opt -fast
yosys select -assert-none t:\$dlatch t:\$dff t:\$adff t:\$dffe t:\$sdff

# Start every register at zero
# Before the first reset any sequence of loads can fill the entries and step the tail pointer, so the zero start
# loses no contents that the two queues could share. The latches and entries of both queues start equal.
yosys setundef -zero -init
yosys design -save elaborated

# Prove that one miter output stays low, with ABC's dprove
# A refuted output's counterexample is replayed in Yosys and listed a cycle a row. Returns the verdict and the rows.
proc prove_output {work output other} {
  yosys design -load elaborated
  yosys delete -output w:$other
  yosys techmap
  yosys opt -fast
  yosys aigmap

  # The AIG writer calls the miter's input ports undriven and keeps them as inputs, one warning a bit.
  yosys logger -nowarn {Treating (undriven bit|a total of).*like \$anyseq}
  yosys write_aiger -zinit -map $work/$output.aim $work/$output.aig
  puts "queue-equiv: proving that $output stays low, ABC dprove"

  # run ABC in the work folder, where dprove leaves files of its own
  set here [pwd]
  cd $work
  set failed [catch {exec yosys-abc -c "read_aiger $output.aig; print_stats; dprove -v; write_cex -a $output.aiw" 2>@1} \
    report]
  cd $here
  if {$failed} {
    puts $report
    finish FAIL "ABC did not run"
  }
  set report [regsub -all {\x1b\[[0-9;]*m} $report {}]
  set channel [open $work/$output.abc.log w]
  puts $channel $report
  close $channel
  foreach line [split $report "\n"] {
    if {[regexp {^(\S.*Latches =|Networks|Output)} $line]} { puts "  $line" }
  }
  if {[string match "*Networks are equivalent*" $report]} { return [list proven {}] }
  if {![string match -nocase "*Networks are not equivalent*" $report]} { return [list undecided {}] }
  if {![file exists $work/$output.aiw]} { finish FAIL "ABC refuted $output without writing its counterexample" }

  # replay the counterexample
  yosys sim -multiclock -zinit -r $work/$output.aiw -map $work/$output.aim -vcd $work/$output.vcd
  return [list refuted [trace_rows $work/$output.vcd]]
}

# List a replayed trace a clock cycle a row
# A row gives the outputs after one rising edge and the inputs that the next edge samples.
proc trace_rows {vcd} {
  set inputs {reset_n load_request load load_bank wave_ready}
  set outputs {head_valid held wave_taken wave_stalled}
  set signals [concat clk reset_seen head_data_equal $inputs]
  foreach output $outputs { lappend signals direct_$output retimed_$output }

  # read the values of each step
  set step 0
  set last 0
  foreach line [split [read_text $vcd] "\n"] {
    if {[regexp {^\$var \S+ \d+ (\S+) (\S+)} $line -> code name] && $name in $signals} {
      set signal_of($code) $name
    } elseif {[regexp {^#(\d+)} $line -> time]} {
      set step [expr {$time / 10}]
      set last $step
    } elseif {[regexp {^b?([01xz]+) ?(\S+)$} $line -> bits code] && [info exists signal_of($code)]} {
      set change($step,$signal_of($code)) $bits
    }
  }
  for {set step 0} {$step <= $last} {incr step} {
    foreach signal $signals {
      if {[info exists change($step,$signal)]} {
        set value($step,$signal) $change($step,$signal)
      } elseif {$step > 0} {
        set value($step,$signal) $value([expr {$step - 1}],$signal)
      } else {
        set value($step,$signal) x
      }
    }
  }

  # end a cycle at each step before a rising edge, and at the last step
  set rows {}
  for {set step 0} {$step <= $last} {incr step} {
    set edge_next [expr {$step < $last && $value($step,clk) eq "0" && $value([expr {$step + 1}],clk) eq "1"}]
    if {!$edge_next && $step < $last} continue
    set row [list [expr {[llength $rows] + 1}]]
    foreach signal $inputs {
      lappend row [expr {$edge_next ? $value($step,$signal) : "-"}]
    }
    set differs [expr {$value($step,head_data_equal) ne "1"}]
    foreach output $outputs {
      lappend row "$value($step,direct_$output)/$value($step,retimed_$output)"
      if {$value($step,direct_$output) ne $value($step,retimed_$output)} { set differs 1 }
    }
    lappend row [expr {$value($step,head_data_equal) eq "1" ? "equal" : "differs"}]
    lappend row [expr {$differs && $value($step,reset_seen) eq "1"}]
    lappend rows $row
  }
  return $rows
}

# Print a trace and the first cycle with a port difference
proc print_rows {rows} {
  puts [format "  %5s  %-7s %-4s %-4s %-4s %-5s  %-10s %-5s %-5s %-7s %s" cycle reset_n req load bank ready \
    head_valid held taken stalled head_data]
  set first 0
  foreach row $rows {
    lassign $row cycle reset_n request load bank ready head_valid held taken stalled data differs
    set mark ""
    if {$differs} {
      set mark "  <"
      if {!$first} { set first $cycle }
    }
    puts [format "  %5s  %-7s %-4s %-4s %-4s %-5s  %-10s %-5s %-5s %-7s %s%s" $cycle $reset_n $request $load $bank \
      $ready $head_valid $held $taken $stalled $data $mark]
  }
  puts "  (req is load_request, load is after the held rule, and output pairs are direct/retimed)"
  return $first
}

# Prove the miter's relation and ports
set engine [expr {[info exists ::env(QUEUE_ENGINE)] ? $::env(QUEUE_ENGINE) : "abc"}]
if {$engine eq "abc"} {
  lassign [prove_output $work fails ports_differ] verdict rows
} elseif {$engine eq "sat"} {
  # The induction step at full width takes 10 to 12 minutes in sat's MiniSat.
  puts "queue-equiv: proving that fails stays low, sat -tempinduct"
  yosys tee -q -o $work/induction.txt sat -tempinduct -set-init-zero -prove fails 0 -maxsteps 4
  set report [read_text $work/induction.txt]
  foreach line [split $report "\n"] {
    if {[regexp {Solving problem|proven|failed|FAIL|SUCCESS|TIMEOUT} $line]} { puts "  [string trim $line]" }
  }
  set verdict undecided
  set rows {}
  if {[string match "*Induction step proven: SUCCESS!*" $report]} { set verdict proven }
  if {[string match "*model found for base case: FAIL!*" $report]} { set verdict refuted }
} else {
  finish FAIL "unknown engine $engine"
}

if {$verdict eq "proven"} {
  finish PASS "the ports of both queues are equal in every cycle after reset (unbounded proof at full width)"
}

# Find the port difference behind a failed or undecided proof
# A counterexample of the relation alone can end before the ports differ, so the ports are then proved on their own.
set first 0
if {[llength $rows] > 0} {
  puts "queue-equiv: counterexample of the relation and ports"
  set first [print_rows $rows]
}
if {!$first} {
  lassign [prove_output $work ports_differ fails] ports_verdict rows
  if {$ports_verdict eq "proven"} {
    finish FAIL "the ports are proven equal, but the registers leave the relation stated in tb/queue_equiv_miter.sv"
  }
  if {$ports_verdict eq "undecided"} { finish FAIL "proof undecided" }
  puts "queue-equiv: counterexample of the ports"
  set first [print_rows $rows]
  if {!$first} { finish FAIL "the replayed counterexample shows no port difference" }
}
finish FAIL "ports differ in cycle $first of the trace"
