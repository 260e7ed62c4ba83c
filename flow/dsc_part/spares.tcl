# spare groups: tile pitch over the logic rows, and the narrowest rows that take a group
set spare_pitch 140.0
set spare_min_width 60.0
