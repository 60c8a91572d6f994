# the kit's whole DRC deck, extra rules included, for a run of its own
[decks]
extra_rules = true
