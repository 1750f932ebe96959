# Cuts the VDD pin of the first standard cell, which the place gate must report.
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "cut VDD of [$inst getName]"
    break
  }
}
