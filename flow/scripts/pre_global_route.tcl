# Before global routing

# Hold margin of the repair on the global routes
# The global-route estimate reads the top's header bits short of the slack
# that their extracted routes give: with the platform's layer values, one bit
# read -34.3 ps with one delay cell on the global routes and about 0 ps
# extracted, and from the extraction rules the estimate still fell 15 ps or
# more short on most header bits (runs record Hold recovery). The repair
# there then gave each header bit a second delay cell. GRT_HOLD_MARGIN, where
# set, replaces the hold margin of this stage alone: below zero, ends that
# the estimate puts at most that far short are left to the hold repair on
# the extracted routes after detailed routing.
if {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""} {
  puts "global route: hold margin $::env(GRT_HOLD_MARGIN) ps in place of $::env(HOLD_SLACK_MARGIN) ps"
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
}
