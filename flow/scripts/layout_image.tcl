# Picture of a routed level for the documentation, in openroad from the final
# DEF, since openroad can't read the place and route tool's database.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Highlights are drawn only by the GUI, so the picture is made inside it, which
# closes again when the script is done.
gui::show {
  # Every layer is hidden, which takes the power grid, the routing and the
  # macros' obstructions away and leaves the cells as outlines.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # macros in green: the SRAMs of a partition, the partitions of the top
  set block [ord::get_db_block]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
      incr macros
    }
  }

  # Clock tree in magenta, without its last two stages, which would cover the
  # logic. Each pass keeps the clock nets whose sinks all drive a kept net.
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![string match clock_* [$net getName]]} {
      dict set tree_nets [$net getName] $net
    }
  }
  foreach pass {1 2} {
    set tree_cells {}
    dict for {name net} $tree_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set tree_cells [[$iterm getInst] getName] 1
        }
      }
    }
    dict for {name net} $tree_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $tree_cells [[$iterm getInst] getName]]} {
          dict unset tree_nets $name
          break
        }
      }
    }
  }
  dict for {name net} $tree_nets {
    gui::highlight_net $name 3
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        gui::highlight_inst [[$iterm getInst] getName] 3
      }
    }
  }

  # the top's clock trunk and spine in yellow
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
      gui::highlight_net [$net getName] 1
      incr trunk_nets
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
    }
  }

  # lane port buffers in cyan
  set lane_buffers 0
  foreach bterm [$block getBTerms] {
    if {![string match lane_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        gui::highlight_inst [[$iterm getInst] getName] 2
        incr lane_buffers
      }
    }
  }

  puts "picture: $macros macros, [dict size $tree_nets] clock tree nets, $trunk_nets trunk and spine nets, $lane_buffers lane port buffers"

  # save_image only warns when it can't write, so the file is checked
  file delete $::env(IMAGE)
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
  if {![file exists $::env(IMAGE)]} {
    error "no picture written to $::env(IMAGE)"
  }
} false
