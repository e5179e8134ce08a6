# Deliberate test bug: the first filler of a DEF moved one site (54 nm) east, which the metal
# revision's layer record must refuse
!done && $1 == "-" && $2 ~ /^FILLER/ && match($0, /PLACED \( -?[0-9]+ /) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) "PLACED ( " (words[3] + 54) " " substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
