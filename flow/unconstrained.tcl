# Unconstrained endpoint count

# Read the count from check_setup's warning, which the timer words by number. Any other text on
# unconstrained endpoints is an error, never a zero.
proc unconstrained_count {text} {
    if {![regexp -nocase {unconstrained} $text]} {
        return 0
    }
    if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\.} $text -> count]} {
        error "check_setup names unconstrained endpoints in words that give no count"
    }
    return $count
}
