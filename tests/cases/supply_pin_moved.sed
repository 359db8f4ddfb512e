# the full-length VSS strap of the second pair from the north edge 3 um higher
/^    - VSS + NET VSS /,/;$/ s/LAYER TopMetal2 ( -5915000 1054860 ) ( 1000 1064860 )$/LAYER TopMetal2 ( -5915000 1057860 ) ( 1000 1067860 )/
