# Message model with a quiet time shorter than the owed acks
s/^  QUIET_COVERS_ACKS: true;$/  QUIET_COVERS_ACKS: false;/
