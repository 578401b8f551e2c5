#ifndef ACQ_MODEL_H
#define ACQ_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* signal synthesizer */
void acq_synth_reset(void);
int acq_synth_set(const char *key, double value);
int acq_synth_build(long long first_sample, long long sample_count);
int acq_synth_fe_code(long long n);

/* engine model */
void acq_model_reset(void);
void acq_model_write_reg(int address, unsigned int data);
unsigned int acq_model_read_reg(int address);
int acq_model_capture(void);
long long acq_model_capture_word(int word);
void acq_model_flip_bits(int word, long long mask);
int acq_model_run_pass(int hypothesis, int window, int map_entry);
int acq_model_search(void);

#ifdef __cplusplus
}
#endif

#endif
