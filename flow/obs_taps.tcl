# ====================================================================
# obs_taps.tcl  Observation tree inputs moved to the SRAM pins
# ====================================================================

# Synthesis connects each SRAM observation tree where the macro input
# leaves its logic, ahead of the buffers and hold delays that the repairs
# put in front of the pin. A fault on those cells then reaches only the
# macro. After each hold repair, every tree input moves down its chain
# to the net nearest the pin with the same polarity, so the function of
# the observation registers does not change. A net shared by two chains
# of one macro is left alone, since its tree input cannot be assigned.

set block [ord::get_db_block]

proc obs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc obs_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# One net of the same polarity further from the pin, or "" at the top
proc obs_step_back {input} {
  lassign $input iterm nets parities found target pin_name
  for {set step [expr {$target + 1}]} {$step < [llength $nets]} {incr step} {
    if {[lindex $parities $step] == [lindex $parities $target]} {
      $iterm disconnect
      $iterm connect [lindex $nets $step]
      return [list $iterm $nets $parities $found $step $pin_name]
    }
  }
  return ""
}

proc obs_sequential {master} {
  return [regexp {^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_|sg13g2_IOPad)} $master]
}

# ------------------------------------------------------------------
# Tree cells and the macro each serves
# ------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.obs\\?\[\d+\\?\]} [$inst getName] -> scope]} {
    lappend registers $inst $scope
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 620 "No SRAM observation register (*.obs\[*\]) in the design."
}

# Every combinational cell in the fan-in of an observation register
set cone [dict create]
set register_pins [dict create]
foreach {register scope} $registers {
  set data [$register findITerm D]
  dict set register_pins [$data getId] 1
  set stack [list [$data getNet]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [obs_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[obs_sequential [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend cone [$inst getName] $scope
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

# Tree cells feed nothing but tree cells and observation registers.
# Synthesis shares a tree cell between two macros that take the same
# data, and its input then moves down the chain of the first one.
set tree [dict create]
dict for {name scopes} $cone {
  dict set tree $name [lsort -unique $scopes]
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name scope} $tree {
    foreach net [obs_outputs [$block findInst $name]] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {![dict exists $register_pins [$iterm getId]] &&
            ![dict exists $tree [[$iterm getInst] getName]]} {
          dict unset tree $name
          set changed 1
          break
        }
      }
      if {![dict exists $tree $name]} {
        break
      }
    }
  }
}

# ------------------------------------------------------------------
# Chains of buffers, delays and inverters ahead of the macro pins
# ------------------------------------------------------------------

set chains {}
set on_chains [dict create]
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  set scope [regsub {\.u_sram$} [$inst getName] ""]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [string match *CLK [[$pin getMTerm] getName]]} {
      continue
    }
    set chain [list $net 0]
    set parity 0
    while {[llength $chain] < 200} {
      set driver [obs_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$} $master -> kind]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$kind eq "inv"} {
        set parity [expr {1 - $parity}]
      }
      lappend chain $net $parity
    }
    set number [expr {[llength $chains] / 3}]
    lappend chains $scope [string map {\\ ""} "[$inst getName]/[[$pin getMTerm] getName]"] $chain
    foreach {net parity} $chain {
      dict lappend on_chains [$net getId] "$scope $number"
    }
  }
}

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

set inputs [dict create]
set shared 0
foreach {scope pin_name chain} $chains {
  set nets {}
  set parities {}
  foreach {net parity} $chain {
    lappend nets $net
    lappend parities $parity
  }
  for {set depth 1} {$depth < [llength $nets]} {incr depth} {
    set net [lindex $nets $depth]
    set target [lsearch -exact $parities [lindex $parities $depth]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {![dict exists $tree $name] || $scope ni [dict get $tree $name]} {
        continue
      }
      set owners [lsearch -all -inline -glob [dict get $on_chains [$net getId]] "$scope *"]
      if {[llength [lsort -unique $owners]] > 1} {
        incr shared
        continue
      }
      if {$target != $depth} {
        $iterm disconnect
        $iterm connect [lindex $nets $target]
      }
      set key [string map {\\ ""} "$name/[[$iterm getMTerm] getName]"]
      dict set inputs $key [list $iterm $nets $parities $depth $target $pin_name]
    }
  }
  # Inputs already on the pin net, moved by an earlier pass
  foreach iterm [[lindex $nets 0] getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![dict exists $tree $name] || $scope ni [dict get $tree $name]} {
      continue
    }
    set key [string map {\\ ""} "$name/[[$iterm getMTerm] getName]"]
    if {![dict exists $inputs $key]} {
      dict set inputs $key [list $iterm $nets $parities 0 0 $pin_name]
    }
  }
}

# ------------------------------------------------------------------
# Setup in capture
# ------------------------------------------------------------------

# A moved input lengthens the capture path into its observation register,
# which only the capture mode times, and so can a later repair on the
# chain. Where such a path misses its setup margin on the placement
# estimate, the tree input on it steps back up its chain, one net of its
# polarity at a time, whichever pass moved it down.
set capture_scenes {}
foreach scene [get_scenes] {
  if {[string match capture_* [get_property $scene name]]} {
    lappend capture_scenes [get_property $scene name]
  }
}
if {[llength $capture_scenes] == 0} {
  read_sdc -mode capture [file join [file dirname $::env(FLOW_SDC)] capture.sdc]
  set_mode capture
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    define_scene capture_$corner -mode capture -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend capture_scenes capture_$corner
  }
  set_mode func
}

set steps 0
set late {}
foreach {register scope} $registers {
  lappend late $register
}
while {[llength $late] > 0 && $steps < 1000} {
  estimate_parasitics -placement
  set still {}
  foreach register $late {
    set data [get_pins -of_objects [get_cells [$register getName]] -filter "name==D"]
    set path [lindex [find_timing_paths -to $data -scenes $capture_scenes -path_delay max \
      -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $::env(OBS_SETUP_MARGIN)} {
      continue
    }
    foreach point [get_property $path points] {
      set key [get_full_name [get_property $point pin]]
      if {![dict exists $inputs $key]} {
        continue
      }
      set input [obs_step_back [dict get $inputs $key]]
      if {$input eq ""} {
        continue
      }
      dict set inputs $key $input
      lappend still $register
      incr steps
      break
    }
  }
  set late $still
}

# ------------------------------------------------------------------
# Slew at the macro pins
# ------------------------------------------------------------------

# A tree input adds its wire to the net at the pin. After the last slew
# repair, which runs ahead of this pass on the detailed routes, the tree
# inputs of a chain whose macro pin's slew on the placement estimate
# passes OBS_PIN_SLEW step back, one net at a time. The earlier passes
# leave slew to the repairs that follow them.
set slews 0
set changed [info exists ::obs_pin_slew]
while {$changed && $slews < 1000} {
  set changed 0
  estimate_parasitics -placement
  dict for {key input} $inputs {
    set pin_name [lindex $input 5]
    if {[get_property [get_pins $pin_name] slew_max] <= $::obs_pin_slew} {
      continue
    }
    set input [obs_step_back $input]
    if {$input ne ""} {
      dict set inputs $key $input
      set changed 1
      incr slews
    }
  }
}

set moved 0
set stepped 0
set passed [dict create]
dict for {key input} $inputs {
  lassign $input iterm nets parities found target
  if {$target > $found} {
    incr stepped
  }
  for {set step $target} {$step < $found} {incr step} {
    dict set passed [[obs_driver [lindex $nets $step]] getInst] 1
  }
  if {$target < $found} {
    incr moved
  }
}

utl::info FLW 621 [format "Observation trees: %d tree cells, %d inputs moved to the pins past %d cells,\
  %d stepped back in %d steps for setup in capture and %d for slew at the pins, %d left on nets that two\
  chains share." [dict size $tree] $moved [dict size $passed] $stepped $steps $slews $shared]
