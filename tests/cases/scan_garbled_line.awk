# Chain 3 with a length that is not a number
$1 == 3 {
  $3 = "many"
}

{
  print
}
