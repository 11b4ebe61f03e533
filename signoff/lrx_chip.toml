include = "signoff/lrx_chip_base.toml"

# The kit's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false
