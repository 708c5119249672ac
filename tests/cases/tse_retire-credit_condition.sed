# Retire model without the credit condition
s/^  CREDIT_CONDITION: true;$/  CREDIT_CONDITION: false;/
