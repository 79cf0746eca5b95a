# Chain 2 listed one flip-flop longer than stitched
$1 == 2 {
  $3 = $3 + 1
}

{
  print
}
