# Spare settings of the small level, whose dozen cells take one cluster
set spare_share 0.5
set spare_distance 20.0
