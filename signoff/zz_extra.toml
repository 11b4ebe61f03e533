include = "signoff/zz_common.toml"
name = "lrx_chip-extra"
[decks]
extra_rules = true
