# M7 track n lies at x = 0.016 + 0.064 n from the die's origin, and every
# third one, from n = 0, belongs to the chip's buses over the block; the
# kit's M7 grid is replaced by the other two of each group of three
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
if {$grid ne "NULL"} {
  odb::dbTrackGrid_destroy $grid
}
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.144 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
