/^ TAPCELL_/,/;$/d
