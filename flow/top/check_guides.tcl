# Fails on any route guide above M7, and on a file with no guide at all.
set file [open $::env(GUIDES)]
set guides 0
set high 0
while {[gets $file line] >= 0} {
    if {[regexp {^-?\d+ -?\d+ -?\d+ -?\d+ (\S+)$} $line -> layer]} {
        incr guides
        if {$layer in {M8 M9}} { incr high }
    }
}
close $file
if {!$guides} { error "route guides: no guide in $::env(GUIDES)" }
if {$high} { error "route guides: $high of $guides guides on M8 or M9" }
puts "route guides: $guides guides, none above M7"
