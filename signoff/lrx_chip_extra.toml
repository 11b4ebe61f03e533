include = "signoff/lrx_chip_base.toml"
name = "lrx_chip-extra"

# The kit's extra rules, run on their own since they take over an hour at the chip's size
[decks]
extra_rules = true
