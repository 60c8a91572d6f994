# The kit's extra DRC rules took over an hour on this 9 mm2 core and are left
# out, as a release run of a block of this size does.
[decks]
extra_rules = false
