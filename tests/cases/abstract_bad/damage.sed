0,/DIRECTION OUTPUT/s//DIRECTION INPUT/
s/^  PIN scan_en$/  PIN scan_enable/
s/^  END scan_en$/  END scan_enable/
