# Murphi checks of revision B0

override PASSING := bank_pipeline_b0 bank_pipeline_b0_every_start bank_pipeline_b0_five
override FAILING := bank_b0_zero_candidate

bank_pipeline_b0_SOURCE := bank_pipeline_b0.m
bank_pipeline_b0_EDIT := -e ''
bank_pipeline_b0_every_start_SOURCE := bank_pipeline_b0.m
bank_pipeline_b0_every_start_EDIT := -e 's/^  START_CODES: 1;/  START_CODES: 64;/' \
                                     -e 's/^  OPERATION_LIMIT: 4;/  OPERATION_LIMIT: 2;/'
bank_pipeline_b0_five_SOURCE := bank_pipeline_b0.m
bank_pipeline_b0_five_EDIT := -e 's/^  OPERATION_LIMIT: 4;/  OPERATION_LIMIT: 5;/' \
                              -e 's/^  AMOUNT_TOP: 3;/  AMOUNT_TOP: 2;/'
bank_b0_zero_candidate_SOURCE := bank_pipeline_b0.m
bank_b0_zero_candidate_EDIT := -e 's/^  ZERO_CANDIDATE_BROKEN: false;/  ZERO_CANDIDATE_BROKEN: true;/'

include Makefile
