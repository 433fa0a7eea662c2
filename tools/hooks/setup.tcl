# The partitions' scan inputs are tied in the RTL until their chains are joined at the top,
# and the timer warns of tied pins on a timing model (STA-3793) from check_setup.
lappend ::accepted_warnings STA-3793
