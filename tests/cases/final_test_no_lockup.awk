# Drop every lockup latch from a chain report, so that a chain passes from one clock to another without one
$2 == "-" { dropped++; next }
{ print }
END { exit dropped ? 0 : 1 }
