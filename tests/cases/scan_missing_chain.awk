# Chain 5 left out of the list
$1 != 5 {
  print
}
