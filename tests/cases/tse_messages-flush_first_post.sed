# Message model without the flush of the first post
s/^  FLUSH_FIRST_POST: true;$/  FLUSH_FIRST_POST: false;/
