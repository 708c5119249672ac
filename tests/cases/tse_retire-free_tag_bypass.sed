# Retire model allocating a freed tag in the same cycle
s/^  FREE_TAG_BYPASS: false;$/  FREE_TAG_BYPASS: true;/
