# Layout picture of a placed level, from its DEF
# The lower metals and cell pins are left out, which keeps the picture small and the placement readable.

foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
read_def $::env(LRX_DEF)
save_image -width $::env(LRX_WIDTH) -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $::env(LRX_PNG)
