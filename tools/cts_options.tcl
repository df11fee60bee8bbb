# Options of laypnr's tree builder for the clock tree stage

# Without a bound the tree builder spends skew on timing. -max_skew 0 builds no skew on purpose;
# a bound in time units also has to hold the builder's reserve for later additions (CTS-0911),
# and a bound under that reserve deepens the tree (run 40).
lappend cts_options -max_skew $::env(CTS_MAX_SKEW)
