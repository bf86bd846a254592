foreach master $::partition_masters {
  $master setType BLOCK
}
