# a route that stops keeps the other nets held as special wiring, without their own wires
/^      dict for {name wire} \$::held {$/,/^      }$/d
