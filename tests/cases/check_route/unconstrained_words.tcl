# Self-test of the unconstrained endpoint count

source [file join [file dirname [info script]] .. .. .. flow unconstrained.tcl]

# Read each text, which must give its count or fail
set failed 0
foreach {text expected} {
    "" 0
    "Warning: There is 1 unconstrained endpoint.\n  diff_valid" 1
    "Warning: There are 12 unconstrained endpoints.\n  diff_valid" 12
    "Warning: 3 endpoints are unconstrained." error
    "Warning: There are some unconstrained endpoints." error
} {
    if {[catch {unconstrained_count $text} count]} {
        set count error
    }
    set verdict [expr {$count eq $expected ? "as expected" : "WRONG"}]
    puts "unconstrained_words: [string map {\n { / }} $text] gives $count, $verdict"
    if {$count ne $expected} {
        incr failed
    }
}
if {$failed} {
    puts stderr "unconstrained_words: $failed texts read wrong"
    exit 1
}
puts "unconstrained_words: every text read as expected"
