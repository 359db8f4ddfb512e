# one comment line more at the end of the ECO database's DEF
$a\
# changed
