# Layout picture of a placed level, from its DEF

foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
read_def $::env(LRX_DEF)
save_image -width $::env(LRX_WIDTH) $::env(LRX_PNG)
