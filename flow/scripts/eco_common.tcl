# Shared by the ECO's two sessions

# Pin shapes of a master, by pin name
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# Stop unless a cell can change from one master to the other and keep its
# wires: the same outline and the same pin shapes, as between Vt flavours.
proc eco_check_swap {name old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [eco_pin_shapes $old] ne [eco_pin_shapes $new]} {
    error "ECO: $name cannot change from [$old getName] to [$new getName], whose outline or pins differ"
  }
}
