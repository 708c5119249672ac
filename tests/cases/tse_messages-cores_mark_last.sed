# Message model with cores closing batches by count
s/^  CORES_MARK_LAST: true;$/  CORES_MARK_LAST: false;/
