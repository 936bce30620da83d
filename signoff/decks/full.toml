# The kit's whole deck: the main rules, the extra rules and the density rules.
[decks]
extra_rules = true
density = true
