proc sfe_path_names {path_ends} {
  set names {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      lappend names [$inst getName]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend names [[$driver getInst] getName]
          }
        }
      }
    }
  }
  return $names
}
