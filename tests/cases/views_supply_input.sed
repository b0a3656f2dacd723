/pg_pin ("VDD")/,/}/{
s/pg_pin ("VDD")/pin ("VDD")/
s/voltage_name : "VDD";/direction : input;/
/pg_type/d
}
