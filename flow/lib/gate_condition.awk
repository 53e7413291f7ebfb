# Copies a kit sequential Liberty file without the condition (ENA) + (!ENA * SE) on the falling
# CLK to GCLK arc of each clock gate. With it, OpenSTA passes no edge through a gate whose test
# enable is held at 1, and leaves the registers behind it untimed in test mode; sign-off times
# them. Fails unless every clock gate in the file lost exactly one condition.
/^  cell \(/ {
  gate = /cell \(ICG/
  gates += gate
}
gate && previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {
  dropped++
  previous = $0
  next
}
{
  previous = $0
  print
}
END {
  if (!gates || dropped != gates) {
    print FILENAME ": " dropped " conditions for " gates " gates" > "/dev/stderr"
    exit 1
  }
}
