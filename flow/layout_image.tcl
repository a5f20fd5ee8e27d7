# Layout picture of a database (IMAGE_DB) as PNG (IMAGE_PNG)
read_db $::env(IMAGE_DB)
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  \
  $::env(IMAGE_PNG)
