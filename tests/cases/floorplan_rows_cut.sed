# every row from 700 um up taken out, so the same cells stand on a core a third lower
/^ROW [^ ]* [^ ]* [0-9]* \([7-9][0-9]\{5\}\|[0-9]\{7,\}\) /d
