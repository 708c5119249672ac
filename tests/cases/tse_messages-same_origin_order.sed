# Message model without the same-originator rule
s/^  SAME_ORIGIN_ORDER: true;$/  SAME_ORIGIN_ORDER: false;/
