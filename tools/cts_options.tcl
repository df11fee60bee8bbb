# Options of laypnr's tree builder for the clock tree stage

# Without a bound the tree builder spends skew on timing
lappend cts_options -max_skew $::env(CTS_MAX_SKEW)
