include = "signoff/zz_common.toml"
[decks]
extra_rules = false
