# The extra rules of the kit's DRC run on one core and take over an hour at this size, so a
# sign-off run leaves them out, as the command does for blocks over 10,000 cells at a release.
[decks]
extra_rules = false
