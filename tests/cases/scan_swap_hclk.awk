# Chains 6 and 7 listed in each other's place
$1 == 6 {
  $1 = 7
  print
  next
}

$1 == 7 {
  $1 = 6
}

{
  print
}
