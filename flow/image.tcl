# Layout picture of a stage

set build $::env(BUILD_DIR)
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

# cells, macros and pins, without the power grid
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
