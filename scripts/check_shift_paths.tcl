# Hold exceptions of a shift SDC, proved on the stitched netlist

# Claims per block, keyed by the exact pattern that the SDC gives for the
# endpoints. A scan_capture endpoint is D of an SDFH whose SE hangs on
# scan_en through buffers only, and whose Liberty next_state ignores D while
# SE is 1. A synchronizer endpoint is D of a plain sync_stage1 flop on no
# chain, whose fanout, through logic and the later stages of its
# synchronizer, ends only on such D pins. Synthesis names stage 2 after the
# output (data_out), so the stages are told by the synchronizer's instance
# path. A block with an empty list may have no exception inside its clock.
set claims {
  enc_lane {
    {*u_write_pointer_sync*sync_stage1*/D} synchronizer
    {*u_fifo*read_data*/D}                 scan_capture
    {*u_return_aligned_sync*sync_stage1*/D} synchronizer
  }
  enc_top {}
}

set level check_shift_paths
set passed 0
set failed 0
set skipped 0

proc item {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $::level/$name  $text"
  } else {
    incr ::failed
    puts "FAIL  $::level/$name  $text"
  }
}

# A part that cannot apply to this block is named, never passed
proc skip {name text} {
  incr ::skipped
  puts "SKIP  $::level/$name  $text"
}

proc finish {} {
  set skip_text [expr {$::skipped ? ", $::skipped skipped" : ""}]
  puts "$::level: $::passed passed, $::failed failed$skip_text"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
  exit 0
}

proc stop {name text} {
  item $name 0 $text
  finish
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    stop inputs "$path is missing"
  }
  return $path
}

# SDC, read in a child interpreter

# Object queries come back as tokens and are resolved on the database later.
# Commands that neither name an exception nor a clock are accepted and
# skipped only if listed here; any other command stops the check.
set sdc_queries {get_pins get_cells get_ports get_nets get_clocks get_lib_cells
  all_inputs all_outputs all_clocks all_registers}
set sdc_recorded {create_clock set_input_delay set_false_path set_multicycle_path
  set_max_delay set_min_delay set_clock_groups set_disable_timing}
set sdc_skipped {set_clock_uncertainty set_timing_derate set_case_analysis
  set_driving_cell set_load set_output_delay}

proc sdc_query {command args} {
  return [list sdc_object $command $args]
}

proc sdc_record {command args} {
  lappend ::sdc_commands [list $command $args $::sdc_line]
  return ""
}

proc sdc_source {args} {
  lappend ::sdc_sourced [lindex $args end]
  return ""
}

# The shift SDCs take the mean clock arrival at the port registers from a
# helper file, for port delays only.
proc sdc_mean_arrival {clock} {
  return [list -clock $clock]
}

proc read_sdc_model {path} {
  set ::sdc_commands {}
  set ::sdc_sourced {}
  set child [interp create]
  foreach command $::sdc_queries {
    interp alias $child $command {} sdc_query $command
  }
  foreach command $::sdc_recorded {
    interp alias $child $command {} sdc_record $command
  }
  foreach command $::sdc_skipped {
    interp alias $child $command {} sdc_record skipped
  }
  $child eval {rename source {}}
  interp alias $child source {} sdc_source
  interp alias $child at_mean_arrival {} sdc_mean_arrival

  set stream [open $path r]
  set lines [split [read $stream] "\n"]
  close $stream
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set ::sdc_line $number
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[catch {$child eval $command} message]} {
      stop sdc "line $::sdc_line of [file tail $path] does not read: $message"
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    stop sdc "[file tail $path] ends inside a command from line $::sdc_line"
  }
  interp delete $child
  return $::sdc_commands
}

proc is_token {value} {
  return [expr {[llength $value] == 3 && [lindex $value 0] eq "sdc_object"}]
}

# A token or a list of tokens, resolved with the query that the SDC wrote
proc resolve {value} {
  set tokens [expr {[is_token $value] ? [list $value] : $value}]
  set objects {}
  foreach token $tokens {
    if {![is_token $token]} {
      error "names [list $token] without a query"
    }
    lassign $token - command arguments
    if {[catch {$command {*}$arguments} found]} {
      error "$command $arguments does not run: $found"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc describe {value} {
  set tokens [expr {[is_token $value] ? [list $value] : $value}]
  set parts {}
  foreach token $tokens {
    if {[is_token $token]} {
      lappend parts "[lindex $token 1] [join [lindex $token 2]]"
    } else {
      lappend parts $token
    }
  }
  return [join $parts ", "]
}

proc patterns {value} {
  set tokens [expr {[is_token $value] ? [list $value] : $value}]
  set found {}
  foreach token $tokens {
    if {[is_token $token] && [lindex $token 1] eq "get_pins"} {
      lappend found {*}[lindex $token 2]
    } else {
      return {}
    }
  }
  return $found
}

proc exception_options {arguments} {
  set options [dict create setup 0 hold 0]
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    switch -- $option {
      -setup { dict set options setup 1 }
      -hold { dict set options hold 1 }
      -from - -to - -through - -comment {
        if {[llength $arguments] == 0} {
          error "$option has no value"
        }
        set arguments [lassign $arguments value]
        dict lappend options [string range $option 1 end] $value
      }
      default {
        if {[string is double -strict $option] && ![dict exists $options value]} {
          dict set options value $option
        } else {
          error "option $option is not understood"
        }
      }
    }
  }
  return $options
}

# Whether every -from set of an exception is a get_ports query
proc from_ports_only {options} {
  if {![dict exists $options from]} {
    return 0
  }
  foreach value [dict get $options from] {
    if {![is_token $value] || [lindex $value 1] ne "get_ports"} {
      return 0
    }
  }
  return 1
}

# Liberty of the scan flops

proc liberty_files {} {
  set directory [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
  set files [dict create]
  foreach {suffix vt} {L LVT R RVT SL SLVT} {
    dict set files $suffix $directory/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  return $files
}

proc liberty_next_state {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    error "$master has no ASAP7 Vt suffix"
  }
  set path [input_file [dict get [liberty_files] $suffix]]
  if {![info exists ::liberty_text($path)]} {
    set stream [open $path r]
    set ::liberty_text($path) [read $stream]
    close $stream
  }
  set text $::liberty_text($path)
  set start [string first "cell ($master)" $text]
  if {$start < 0} {
    error "$master is not in [file tail $path]"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {next_state\s*:\s*"([^"]+)"} $body -> expression]} {
    error "$master has no next_state in [file tail $path]"
  }
  return $expression
}

# Liberty's !, * and + over D, SE and SI, as a Tcl expression
proc liberty_expression {text} {
  set result ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\S} $text] {
    switch -regexp -- $token {
      {^(D|SE|SI)$} { append result "\$$token" }
      {^!$} { append result "!" }
      {^\*$} { append result " && " }
      {^\+$} { append result " || " }
      {^[()]$} { append result $token }
      default { error "next_state term $token is not understood" }
    }
  }
  return $result
}

proc evaluate_state {expression D SE SI} {
  return [expr $expression]
}

# The state that the flop takes with SE at 1 must follow SI and ignore D.
proc ignores_d_in_shift {master} {
  if {[info exists ::ignores_d($master)]} {
    return $::ignores_d($master)
  }
  set text [liberty_next_state $master]
  set expression [liberty_expression $text]
  set ok 1
  foreach si {0 1} {
    set with_low [evaluate_state $expression 0 1 $si]
    set with_high [evaluate_state $expression 1 1 $si]
    if {$with_low != $with_high} {
      set ok 0
    }
  }
  if {[evaluate_state $expression 0 1 0] == [evaluate_state $expression 0 1 1]} {
    set ok 0
  }
  set ::ignores_d($master) $ok
  set ::next_states($master) $text
  return $ok
}

# Netlist helpers

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_name $inst]]
}

proc has_pin {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

proc is_plain_flop {inst} {
  return [expr {[string match DFF* [master_name $inst]] && ![has_pin $inst SI]}]
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [master_name $inst]]
}

proc is_sequential {inst} {
  return [expr {[has_pin $inst CLK] || [[$inst getMaster] isBlock]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [master_name $inst]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Nets that scan_en reaches through buffers
proc scan_enable_nets {block} {
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop scan_en "the block has no scan_en port, or it is open"
  }
  set nets [dict create]
  set waiting [list [$bterm getNet]]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    if {[dict exists $nets [$net getId]]} {
      continue
    }
    dict set nets [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend waiting {*}[output_nets $inst]
      }
    }
  }
  return $nets
}

# What keeps D of a flop out of the state in shift, or why it doesn't
proc scan_capture_fault {inst} {
  set name [$inst getName]
  if {![is_scan_flop $inst]} {
    return "$name ([master_name $inst]) is not a scan flop"
  }
  set net [pin_net $inst SE]
  if {$net eq "NULL" || ![dict exists $::enable_nets [$net getId]]} {
    set seen [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    return "SE of $name hangs on $seen, which scan_en does not drive through buffers"
  }
  if {[catch {ignores_d_in_shift [master_name $inst]} ok]} {
    return "Liberty of $name does not read: $ok"
  }
  if {!$ok} {
    return "[master_name $inst] captures D with SE at 1 ($::next_states([master_name $inst]))"
  }
  return ""
}

# Chains as stitched, from every scan_in port through repeaters, SI pins of
# scan flops, D pins of lockup latches and the scan pins of hardened blocks.
# A block is one step, from its scan_in pin to the scan_out pin of the same
# index, because its flops are not in this database.

proc chain_steps {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $inst] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} $pin -> bit]} {
        lappend found [list block [list $inst $bit]]
      } elseif {[is_repeater $inst]} {
        lappend waiting {*}[output_nets $inst]
      }
    }
  }
  return $found
}

proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set flops {}
  set latches {}
  set blocks {}
  for {set step 0} {$step < 100000} {incr step} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      set how [expr {[llength $steps] ? "forks into [llength $steps]" : "ends nowhere"}]
      return [list $flops $latches $blocks "$how after [llength $flops] flops"]
    }
    lassign [lindex $steps 0] kind thing
    switch -- $kind {
      port {
        return [list $flops $latches $blocks $thing]
      }
      flop {
        lappend flops $thing
        set net [pin_net $thing QN]
      }
      latch {
        lappend latches $thing
        set net [pin_net $thing Q]
      }
      block {
        lassign $thing inst bit
        lappend blocks "[$inst getName]/scan_in$bit"
        set net [pin_net $inst scan_out$bit]
      }
    }
  }
  return [list $flops $latches $blocks "runs past 100000 steps"]
}

proc read_chain_report {path} {
  set stream [open $path r]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {![regexp {^chain\s+\S+\s+\S*\s*lockup\s+length$} [string trim [lindex $lines 0]]]} {
    error "first line of [file tail $path] is no chain header"
  }
  set lengths [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> chain first second lockups length]} {
      error "line '$line' of [file tail $path] does not parse"
    }
    dict set lengths $chain $length
  }
  return $lengths
}

# Fanout of a first stage: through logic and the plain flops of the same
# synchronizer, to the D pins of scan flops. Everything else is a fault.
proc stage_fanout {start prefix} {
  set faults {}
  set stages [list $start]
  set endpoints [dict create]
  set seen_nets [dict create]
  set seen_stages [dict create [$start getId] 1]
  set waiting [output_nets $start]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen_nets [$net getId]]} {
      continue
    }
    dict set seen_nets [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend faults "reaches port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {![is_sequential $inst]} {
        lappend waiting {*}[output_nets $inst]
      } elseif {[is_scan_flop $inst] && $pin eq "D"} {
        dict set endpoints [$inst getId] $inst
      } elseif {[is_plain_flop $inst] && $pin eq "D" && [string first $prefix $name] == 0} {
        if {![dict exists $seen_stages [$inst getId]]} {
          dict set seen_stages [$inst getId] 1
          lappend stages $inst
          lappend waiting {*}[output_nets $inst]
        }
      } else {
        lappend faults "reaches $pin of $name ([master_name $inst])"
      }
    }
  }
  return [list $faults $stages [dict values $endpoints]]
}

# Proofs

proc prove_scan_capture {pins} {
  set faults {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      lappend faults "[get_full_name $pin] is no D pin of an instance"
      continue
    }
    set fault [scan_capture_fault [$iterm getInst]]
    if {$fault ne ""} {
      lappend faults $fault
    }
  }
  return [list $faults "all [llength $pins] are D pins of scan flops with SE on scan_en"]
}

proc prove_synchronizer {pins} {
  set faults {}
  set stages [dict create]
  set endpoints [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      lappend faults "[get_full_name $pin] is no D pin of an instance"
      continue
    }
    set inst [$iterm getInst]
    if {![is_plain_flop $inst] || ![regexp {^(.*[./])sync_stage1} [$inst getName] -> prefix]} {
      lappend faults "[$inst getName] ([master_name $inst]) is no plain first synchronizer stage"
      continue
    }
    lassign [stage_fanout $inst $prefix] fanout_faults reached ends
    foreach fault $fanout_faults {
      lappend faults "fanout of [$inst getName] $fault"
    }
    foreach stage $reached {
      dict set stages [$stage getId] $stage
    }
    foreach end $ends {
      dict set endpoints [$end getId] $end
    }
  }
  dict for {id stage} $stages {
    if {[dict exists $::on_chain $id]} {
      lappend faults "[$stage getName] lies on chain [dict get $::on_chain $id]"
    }
  }
  dict for {id end} $endpoints {
    set fault [scan_capture_fault $end]
    if {$fault ne ""} {
      lappend faults "a synchronizer ends on $fault"
    }
  }
  if {[dict size $endpoints] == 0 && [llength $faults] == 0} {
    lappend faults "the synchronizer stages drive no scan flop at all"
  }
  set later [expr {[dict size $stages] - [llength $pins]}]
  return [list $faults "[llength $pins] first and $later later stages, all plain and off the chains, drive only D pins of scan flops with SE on scan_en ([dict size $endpoints] flops)"]
}

# Inputs

if {[catch {
  set odb_path [input_file [setting SHIFT_ODB]]
  set sdc_path [input_file [setting SHIFT_SDC]]
  set chains_path [input_file [setting SHIFT_CHAINS]]

  read_db $odb_path
  set block [ord::get_db_block]
  set level "check_shift_paths/[$block getName]"
  item inputs 1 "[file tail $odb_path], [file tail $sdc_path] and [file tail $chains_path]"
  if {![dict exists $claims [$block getName]]} {
    stop claims "no claims are written for [$block getName]"
  }
  set claims [dict get $claims [$block getName]]

  set commands [read_sdc_model $sdc_path]
  set clocks {}
  foreach entry $commands {
    if {[lindex $entry 0] eq "create_clock"} {
      lappend clocks [lindex $entry 1]
    }
  }
  set clock_name [expr {[llength $clocks] ? [dict get [lrange [lindex $clocks 0] 0 1] -name] : ""}]
  set read_note [expr {[llength $::sdc_sourced] ? ", [join $::sdc_sourced {, }] not read" : ""}]
  set clock_text [expr {[llength $clocks] == 1 ? "one clock, $clock_name" : "[llength $clocks] clocks, where the check proves exceptions inside one"}]
  item sdc [expr {[llength $clocks] == 1}] "[file tail $sdc_path] read: $clock_text$read_note"
  if {[llength $clocks] != 1} {
    finish
  }

  # Chains
  set enable_nets [scan_enable_nets $block]
  set report_lengths [read_chain_report $chains_path]
  set on_chain [dict create]
  set chain_text {}
  set own_chains {}
  set block_chains [dict create]
  set chain_ok 1
  set index 0
  while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    lassign [trace_chain $block $index] flops latches blocks reached
    foreach flop $flops {
      dict set on_chain [$flop getId] $index
    }
    foreach latch $latches {
      dict set on_chain [$latch getId] $index
    }
    set expected "scan_out\[$index\]"
    set listed [expr {[dict exists $report_lengths $index] ? [dict get $report_lengths $index] : "none"}]
    if {[llength $blocks] > 0} {
      # The chain report lists the chains of this level only, so a chain
      # through a hardened block must carry none of this level's flops.
      if {$reached ne $expected || [llength $blocks] != 1 || $listed ne "none"
          || [llength $flops] + [llength $latches] > 0} {
        set chain_ok 0
        item chains/$index 0 "through [join $blocks {, }] with [llength $flops] flops and [llength $latches] latches here, then $reached (plan $expected through one block, report $listed flops)"
      }
      dict set block_chains $index [lindex $blocks 0]
    } else {
      if {$reached ne $expected || $listed ne [llength $flops]} {
        set chain_ok 0
        item chains/$index 0 "[llength $flops] flops and [llength $latches] latches, then $reached (plan $expected, report $listed flops)"
      }
      lappend own_chains $index
      lappend chain_text [llength $flops]
    }
    incr index
  }
  set own_text [expr {[dict size $block_chains] ? " of its own ([lindex $own_chains 0] to [lindex $own_chains end])" : ""}]
  if {$index == 0} {
    item chains 0 "the block has no scan_in ports"
  } elseif {[llength $own_chains] != [dict size $report_lengths]} {
    item chains 0 "[llength $own_chains] chains of its own traced, [dict size $report_lengths] in [file tail $chains_path]"
  } elseif {$chain_ok} {
    item chains 1 "[llength $own_chains] chains$own_text of [join $chain_text {, }] flops traced to their scan_out ports, as [file tail $chains_path] lists"
    if {[dict size $block_chains]} {
      set indices [dict keys $block_chains]
      set block_pins [dict values $block_chains]
      item chains/blocks 1 "[llength $indices] chains ([lindex $indices 0] to [lindex $indices end]) pass one block pin each ([lindex $block_pins 0] to [lindex $block_pins end]) and reach their scan_out ports with no flop of [$block getName] on them"
      skip chains/blocks "the flops of these [llength $indices] chains inside the blocks are not counted, because the blocks are abstracts here (the block's own run of this check counts them)"
    }
  }

  # Input delays, to tell asynchronous ports
  set delayed_ports [dict create]
  foreach entry $commands {
    lassign $entry command arguments
    if {$command ne "set_input_delay"} {
      continue
    }
    foreach argument $arguments {
      if {[is_token $argument]} {
        foreach port [resolve $argument] {
          dict set delayed_ports [get_full_name $port] 1
        }
      }
    }
  }

  # Exceptions
  set claimed [dict create]
  set exceptions 0
  foreach entry $commands {
    lassign $entry command arguments line
    set name "line$line"
    switch -- $command {
      set_false_path - set_multicycle_path {}
      set_clock_groups - set_disable_timing {
        item $name 0 "$command: no proof in this check"
        continue
      }
      default { continue }
    }
    incr exceptions
    if {[catch {exception_options $arguments} options]} {
      item $name 0 "$command does not parse: $options"
      continue
    }
    set text $command
    foreach flag {setup hold} {
      if {[dict get $options $flag]} {
        append text " -$flag"
      }
    }
    if {[dict exists $options value]} {
      append text " [dict get $options value]"
    }
    append text " "
    foreach side {from through to} {
      if {[dict exists $options $side]} {
        append text "-$side [describe [dict get $options $side]] "
      }
    }
    set text [string trim $text]

    # Resolve every object set: none may be empty
    set empty {}
    set resolved [dict create]
    foreach side {from through to} {
      if {![dict exists $options $side]} {
        continue
      }
      foreach value [dict get $options $side] {
        if {[catch {resolve $value} objects]} {
          item $name 0 "$text: $objects"
          set empty error
          break
        }
        if {[llength $objects] == 0} {
          lappend empty [describe $value]
        }
        dict lappend resolved $side {*}$objects
      }
    }
    if {$empty eq "error"} {
      continue
    }
    if {[llength $empty] > 0} {
      item $name 0 "$text: [join $empty {, }] matches nothing"
      continue
    }

    # Asynchronous input ports
    if {![dict exists $options through] && [from_ports_only $options]} {
      set delayed {}
      foreach port [dict get $resolved from] {
        if {[dict exists $delayed_ports [get_full_name $port]]} {
          lappend delayed [get_full_name $port]
        }
      }
      if {[llength $delayed] == 0} {
        item $name 1 "$text: [llength [dict get $resolved from]] input ports without input delay, outside any clock"
        continue
      }
    }

    # Inside the clock: a claim on the endpoints
    if {$command ne "set_false_path" || ![dict get $options hold] || [dict get $options setup]
        || [dict exists $options through] || ![dict exists $options to]} {
      item $name 0 "$text lies inside $clock_name and is no hold false path to named pins, which this check proves"
      continue
    }
    set pattern [patterns [dict get $options to]]
    if {[llength $pattern] != 1 || ![dict exists $claims [lindex $pattern 0]]} {
      item $name 0 "$text lies inside $clock_name, and no claim here covers -to [describe [dict get $options to]]"
      continue
    }
    set pattern [lindex $pattern 0]
    set kind [dict get $claims $pattern]
    dict set claimed $pattern 1
    lassign [prove_$kind [dict get $resolved to]] faults summary
    if {[llength $faults] == 0} {
      item $name 1 "$text: $summary"
    } else {
      item $name 0 "$text: the $kind claim fails, as listed below"
      foreach fault $faults {
        puts "FAIL  $level/$name/$kind  $fault"
      }
    }
  }

  dict for {pattern kind} $claims {
    if {![dict exists $claimed $pattern]} {
      item claims 0 "no exception in [file tail $sdc_path] ends on $pattern, so its $kind claim is stale"
    }
  }
  set masters [lsort [array names ::next_states]]
  if {[llength $masters] > 0} {
    set states [lsort -unique [lmap master $masters {set ::next_states($master)}]]
    set capturing [lmap master $masters {expr {$::ignores_d($master) ? [continue] : $master}}]
    item liberty [expr {[llength $capturing] == 0}] "[join $masters {, }] store [join $states { or }]"
    if {[llength $capturing]} {
      puts "FAIL  $level/liberty  with SE at 1, D still reaches the state of [join $capturing {, }]"
    }
  }
  if {$exceptions == 0} {
    item exceptions 0 "[file tail $sdc_path] has no false or multicycle path"
  }
} message]} {
  item run 0 "stopped: $message"
}
finish
