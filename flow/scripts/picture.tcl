# Picture of the finished layout for the README

read_db build/finish/ife.odb

# The supply straps cover the whole core on M5 to M9, so only signal and clock wires are drawn.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/finish/ife.png
